#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_lef.py : top LEF abstract checked against GDS and netlist
# ---------------------------------------------------------------------------
"""Pins, layers, supply pins and blockages of the top's LEF abstract
against its GDS and netlist, and the M7 figures that the SoC needs."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feed_points  # noqa: E402

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
ABOVE = {"M8": 80, "M9": 90, "V7": 75, "V8": 85, "V9": 95}
PIN, LABEL = 251, 2
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M7"


def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "rects": [], "direction": None, "use": "SIGNAL"}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin:
                pin["rects"].append((layer, rect))
        elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    return macro


def netlist_ports(path):
    ports = {}
    for line in open(path):
        found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", line)
        if found:
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif ports and re.match(r"\s*wire\s", line):
            break
    return ports


def box(layout, rect):
    return db.Box(*(round(value / layout.dbu) for value in rect))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF, for the feed points")
    parser.add_argument("--toml", required=True, help="sign-off configuration with the [power] sources")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    items = []
    notes = []

    def layer(number, datatype):
        index = layout.find_layer(number, datatype)
        return None if index is None else index

    def own(number, datatype):
        index = layer(number, datatype)
        return db.Region() if index is None else db.Region(top.shapes(index))

    def whole(number, datatype):
        index = layer(number, datatype)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    # ==== Outline ====
    die = own(235, 0).bbox().to_dtype(layout.dbu)
    width, height = macro["size"]
    same = abs(die.width() - width) < 1e-3 and abs(die.height() - height) < 1e-3 and die.left == 0 and die.bottom == 0
    items.append((same, f"size: LEF {width} x {height} um, GDS outline {die.width():.3f} x {die.height():.3f} um"))

    # ==== Signal pins ====
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    ports = netlist_ports(args.netlist)
    wanted = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    items.append((not missing and not extra,
                  f"pins: {len(signals)} signal pins in the LEF, {len(ports)} ports in the netlist, "
                  f"missing {missing[:3]}, extra {extra[:3]}"))
    turned = [name for name in signals if name in ports and wanted[ports[name]] != signals[name]["direction"]]
    items.append((not turned, f"directions: {len(turned)} pins differ from the netlist {turned[:3]}"))

    labels = {}
    for name, number in METALS.items():
        index = layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, shape.text.trans.disp))
    layers_used = {}
    unmatched = []
    unlabelled = []
    for name, pin in sorted(signals.items()):
        for layer_name, rect in pin["rects"]:
            layers_used[layer_name] = layers_used.get(layer_name, 0) + 1
            shape = box(layout, rect)
            if layer_name not in METALS or not own(METALS[layer_name], PIN).interacting(db.Region(shape)).count():
                unmatched.append(name)
                continue
            if not any(where == layer_name and shape.contains(point) for where, point in labels.get(name, [])):
                unlabelled.append(name)
    items.append((not unmatched, f"pin shapes: {len(unmatched)} LEF pin shapes have no GDS pin shape {unmatched[:3]}"))
    items.append((not unlabelled, f"pin labels: {len(unlabelled)} LEF pins have no GDS label inside {unlabelled[:3]}"))
    off = sorted(set(layers_used) - set(SIGNAL_LAYERS))
    layer_text = ", ".join(f"{name} {count}" for name, count in sorted(layers_used.items()))
    items.append((not off, f"signal layers: {layer_text}; off M1 to M7: {off}"))

    # ==== Supply pins ====
    straps = {}
    for net in ("VDD", "VSS"):
        pin = macro["pins"].get(net)
        if not pin:
            items.append((False, f"supply: no {net} pin"))
            continue
        layers = sorted({layer_name for layer_name, _ in pin["rects"]})
        items.append((layers == [SUPPLY_LAYER], f"supply {net}: {len(pin['rects'])} shapes on {layers}"))
        region = db.Region([box(layout, rect) for _, rect in pin["rects"]])
        straps[net] = region
        gds_pins = own(METALS[SUPPLY_LAYER], PIN)
        lost = region - gds_pins
        items.append((lost.is_empty(), f"supply {net}: {lost.area() * layout.dbu ** 2:.3f} um2 of LEF pin "
                                       f"with no GDS pin shape under it"))
        narrow = [rect for _, rect in pin["rects"] if rect[2] - rect[0] < 0.5]
        for rect in narrow:
            notes.append(f"{net} has a strap of {rect[2] - rect[0]:.3f} um width at x = {rect[0]:.3f} um "
                         f"(die edge at {width} um); it gets no feed point")
    both = straps.get("VDD", db.Region()) + straps.get("VSS", db.Region())
    stray = own(METALS[SUPPLY_LAYER], PIN) - both
    items.append((stray.is_empty(), f"supply: {stray.count()} GDS M7 pin shapes are no LEF supply pin"))

    # ==== Blockages ====
    for name in SIGNAL_LAYERS:
        covered = db.Region([box(layout, rect) for rect in macro["obs"].get(name, [])])
        for pin in macro["pins"].values():
            covered += db.Region([box(layout, rect) for layer_name, rect in pin["rects"] if layer_name == name])
        drawn = whole(METALS[name], 0) + whole(METALS[name], PIN)
        outside = drawn - covered
        items.append((outside.is_empty(), f"blockage {name}: {outside.area() * layout.dbu ** 2:.4f} um2 of GDS "
                                          f"outside the LEF obstruction and pins"))
    for name, number in ABOVE.items():
        count = whole(number, 0).count() + whole(number, PIN).count()
        items.append((count == 0, f"above M7: {count} GDS shapes on {name}"))

    # ==== M7 for the SoC ====
    die_area = width * height
    strap_area = both.merged().area() * layout.dbu ** 2
    metal = whole(METALS["M7"], 0) + whole(METALS["M7"], PIN)
    signal_area = (metal - both).merged().area() * layout.dbu ** 2
    blocked = db.Region([box(layout, rect) for rect in macro["obs"].get("M7", [])]).merged().area() * layout.dbu ** 2
    notes.append(f"M7 straps cover {strap_area:.1f} um2, {100 * strap_area / die_area:.1f}% of the die "
                 f"({die_area:.1f} um2); other M7 metal {signal_area:.1f} um2, {100 * signal_area / die_area:.2f}%")
    notes.append(f"the LEF obstructs {100 * blocked / die_area:.1f}% of M7")

    # ==== Feed points ====
    feeds = feed_points.points(args.def_path)
    given = feed_points.configured(args.toml)
    for net in ("VDD", "VSS"):
        off_pin = [(x, y) for _, x, y in feeds[net]
                   if not straps.get(net, db.Region()).interacting(db.Region(box(layout, (x - 0.001, y - 0.001, x + 0.001, y + 0.001)))).count()]
        items.append((not off_pin, f"feed points {net}: {len(feeds[net])} M8 crossings of the M7 straps, "
                                   f"{len(off_pin)} off the LEF's {net} pin"))
        same = sorted(feeds[net]) == sorted(given[net])
        items.append((same, f"feed points {net}: {'equal to' if same else 'differ from'} the "
                            f"{len(given[net])} sources of the sign-off configuration"))
    rows = sorted({y for net in feeds for _, _, y in feeds[net]})
    notes.append(f"M8 rows at y = {', '.join(f'{y:g}' for y in rows)} um cross every 0.544 um strap")

    for passed, text in items:
        print(("PASS " if passed else "FAIL ") + text)
    for text in notes:
        print("NOTE " + text)
    failed = sum(1 for passed, _ in items if not passed)
    print(f"{len(items) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
