#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed level against floorplan and scan targets
# ---------------------------------------------------------------------------
"""Placed level of Bayamo-DPD against its floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}

# Pin sides by port, as the specification names them
PIN_SIDES = {
    "bayamo_dpd": [
        ("west", ["s_axis_tx_*", "tx_clk", "tx_rst_n"]),
        ("east", ["m_axis_main_*", "m_axis_peak_*"]),
        ("south", ["s_axis_orx_*", "orx_clk", "orx_rst_n"]),
        ("north", ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*",
                   "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq", "scan_clk",
                   "test_mode", "scan_en", "test_occ_en*", "scan_in*", "scan_out*"]),
    ],
    "dpd_branch": [
        ("east", ["out_valid", "out_data*"]),
        ("west", ["tx_clk", "tx_srst", "orx_clk", "orx_srst", "in_*", "cfg_*", "tw_*",
                  "test_mode", "scan_en", "scan_in*", "scan_out*", "trap_state*",
                  "therm_state*"]),
    ],
}

TARGETS = {
    "bayamo_dpd": {"aspect": 1.8, "utilization": 0.53, "top_layer": "M7", "supply_layer": "M7"},
    "dpd_branch": {"aspect": None, "utilization": 0.55, "top_layer": "M6", "supply_layer": "M6"},
    # Outline B, the SoC's second slot (specification, section on outline
    # B): 1.2:1 within 1%, at most 153.0 by 128.0 um and 19,500 um2, and
    # the synthesized area of all levels plus the memories at 53% to 54% of
    # the die (not of the core, as the other levels are read)
    "bayamo_dpd_b": {"aspect": 1.2, "slot": (153.0, 128.0, 19500.0), "die_utilization": (0.53, 0.54),
                     "top_layer": "M7", "supply_layer": "M7"},
}

# Module and settings files of each level
MODULES = {"bayamo_dpd_b": "bayamo_dpd"}
SETTINGS = {"bayamo_dpd_b": ["config.tcl", "outline_b.tcl"]}

# Flops that stay plain: the clock controllers' registers and the
# asynchronous flops of the reset synchronizers
PLAIN_FLOPS = ["u_occ_tx.*", "u_occ_orx.*", "u_hclk_root.*"]
ASYNC_FLOPS = ["u_rst_*.*", "u_tx_alive_orx.*", "u_orx_alive_h.*"]

MEMORIES = ("fakeregfile_128x64", "fakeram_256x64", "fakeram7_128x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ===========================================================================
# Readers
# ===========================================================================

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / units for v in die.groups()]

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pin = {"layers": layers, "power": "USE POWER" in entry or "USE GROUND" in entry}
        if place:
            pin["x"] = int(place.group(1)) / units
            pin["y"] = int(place.group(2)) / units
        design["pins"][unescape(name.group(1))] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][unescape(name.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return design


def read_lef_macros(paths):
    """Size of every cell, and for blocks the bounding box of their signal pins."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2)):
                    pins.append([float(v) for v in rect])
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return cells


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set flow\((\w+)\)\s+(.*?)\s*(?:;#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_areas(path):
    areas = {}
    for line in open(path):
        key, value = line.split()
        areas[key] = float(value)
    return areas


# ===========================================================================
# Geometry
# ===========================================================================

def pin_edge(cell):
    """The edge of the unturned LEF that holds every signal pin."""
    xs = [v for rect in cell["pins"] for v in (rect[0], rect[2])]
    ys = [v for rect in cell["pins"] for v in (rect[1], rect[3])]
    if max(xs) <= 0.5:
        return "west"
    if min(xs) >= cell["width"] - 0.5:
        return "east"
    if max(ys) <= 0.5:
        return "south"
    if min(ys) >= cell["height"] - 0.5:
        return "north"
    return None


def turned(edge, orient):
    mirror_y = {"west": "east", "east": "west"}
    mirror_x = {"south": "north", "north": "south"}
    if orient in ("MY", "R180"):
        edge = mirror_y.get(edge, edge)
    if orient in ("MX", "R180"):
        edge = mirror_x.get(edge, edge)
    return edge


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ===========================================================================
# Checks
# ===========================================================================

def check(args):
    failures = []
    level = args.block
    block = MODULES.get(level, level)
    target = TARGETS[level]
    design = read_def(os.path.join(args.results, "place.def"))
    settings = {}
    for name in SETTINGS.get(level, ["config.tcl"]):
        settings.update(read_settings(os.path.join("flow", block, name)))

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
            if name.startswith("asap7sc7p5t_28_") or name.split(".")[0] in MEMORIES]
    if block == "bayamo_dpd":
        lefs.append(os.path.join(args.branch_results, "dpd_branch.lef"))
    cells = read_lef_macros(lefs)

    for move in args.move_pin:
        name, side = move.split("=")
        pin = design["pins"][name]
        die = design["die"]
        pin["x"], pin["y"] = {"west": (die[0], pin["y"]), "east": (die[2], pin["y"]),
                              "south": (pin["x"], die[1]), "north": (pin["x"], die[3])}[side]

    if args.die_width is not None:
        design["die"][2] = design["die"][0] + args.die_width

    # Outline and starting utilization
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if target["aspect"] and abs(width / height / target["aspect"] - 1) > 0.01:
        failures.append(f"outline {width:.2f} x {height:.2f} um is {width / height:.3f}:1, "
                        f"not {target['aspect']}:1 within 1%")

    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = read_areas(os.path.join(args.results, "synth_area.txt"))
    used = areas["cells"] + areas["macros"]
    if block == "bayamo_dpd":
        branch = read_areas(os.path.join(args.branch_results, "synth_area.txt"))
        branch_box = cells["dpd_branch"]["width"] * cells["dpd_branch"]["height"]
        used += 2 * (branch["cells"] + branch["macros"] - branch_box)
    if "slot" in target:
        slot_width, slot_height, slot_area = target["slot"]
        if width > slot_width + 1e-6 or height > slot_height + 1e-6:
            failures.append(f"die {width:.3f} x {height:.3f} um exceeds the slot, {slot_width} x {slot_height} um")
        if width * height > slot_area + 1e-6:
            failures.append(f"die area {width * height:.1f} um2 exceeds {slot_area:.0f} um2")
    if "die_utilization" in target:
        low, high = target["die_utilization"]
        utilization = used / (width * height)
        if not low - 1e-9 <= utilization <= high + 1e-9:
            failures.append(f"starting utilization {100 * utilization:.2f}% of the die is outside "
                            f"{100 * low:.0f}% to {100 * high:.0f}%")
    else:
        utilization = used / core_area
        if abs(utilization - target["utilization"]) > 0.01:
            failures.append(f"starting utilization {100 * utilization:.1f}% is not "
                            f"{100 * target['utilization']:.0f}% within 1 point")

    # Macros: keep-outs and the edge that faces the logic
    halo = float(settings.get("macro_halo", 0))
    memories = {name for name, component in design["components"].items() if component["master"] in MEMORIES}
    points = {name: [] for name in memories}
    for terminals in design["nets"].values():
        insts = {inst for inst, _ in terminals}
        for inst in insts - memories:
            component = design["components"].get(inst)
            if component is None or component["master"] == "dpd_branch" or component["master"] not in cells:
                continue
            master = cells[component["master"]]
            centre = (component["x"] + master["width"] / 2, component["y"] + master["height"] / 2)
            for macro in insts & memories:
                points[macro].append(centre)

    for name, component in design["components"].items():
        master = component["master"]
        if master not in MEMORIES:
            continue
        cell = cells[master]
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        swap = orient in ("R90", "R270", "MXR90", "MYR90")
        box_w, box_h = (cell["height"], cell["width"]) if swap else (cell["width"], cell["height"])
        box = (component["x"], component["y"], component["x"] + box_w, component["y"] + box_h)

        keepout = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        for row in design["rows"]:
            if row[0] < keepout[2] and row[2] > keepout[0] and row[1] < keepout[3] and row[1] + 0.27 > keepout[1]:
                failures.append(f"{name}: a placement row enters its {halo} um keep-out")
                break

        facing = turned(pin_edge(cell), orient)
        if not points[name]:
            failures.append(f"{name}: no logic is connected to its pins")
            continue
        cx = sum(p[0] for p in points[name]) / len(points[name])
        cy = sum(p[1] for p in points[name]) / len(points[name])
        ahead = {"east": cx > box[2] - 0.25 * box_w, "west": cx < box[0] + 0.25 * box_w,
                 "north": cy > box[3] - 0.25 * box_h, "south": cy < box[1] + 0.25 * box_h}[facing]
        if not ahead:
            failures.append(f"{name}: pins face {facing}, but its logic lies at ({cx:.1f}, {cy:.1f}) "
                            f"beside the box {tuple(round(v, 1) for v in box)}")

    if block == "bayamo_dpd":
        main = design["components"].get("u_branch_main")
        peak = design["components"].get("u_branch_peak")
        if not main or not peak:
            failures.append("the two branch instances are missing")
        else:
            if DEF_ORIENT.get(main["orient"]) != "R0" or DEF_ORIENT.get(peak["orient"]) != "MX":
                failures.append(f"branches are {main['orient']} and {peak['orient']}, not R0 and MX (FS)")
            if main["y"] <= peak["y"]:
                failures.append("u_branch_main is not above u_branch_peak")
            branch_width = cells["dpd_branch"]["width"]
            for name, inst in (("u_branch_main", main), ("u_branch_peak", peak)):
                if die[2] - (inst["x"] + branch_width) > 2.0:
                    failures.append(f"{name} is not on the east edge")
            if level == "bayamo_dpd_b" and peak["y"] - die[1] > 2.0:
                failures.append("the branch stack is not at the south edge")

    # Pins
    for side, patterns in PIN_SIDES[block]:
        for name, pin in design["pins"].items():
            if pin["power"] or not matches(name, patterns):
                continue
            if "x" not in pin:
                failures.append(f"pin {name} is not placed")
                continue
            found = side_of(pin["x"], pin["y"], die)
            if found != side:
                failures.append(f"pin {name} is on the {found} edge, not the {side}")
    if block == "bayamo_dpd" and "tx_clk" in design["pins"]:
        y = design["pins"]["tx_clk"]["y"]
        if not die[1] + height / 3 <= y <= die[3] - height / 3:
            failures.append(f"tx_clk enters at y = {y:.1f} um, outside the middle third of the west edge")

    # Routing and supply layers
    top_layer = settings.get("signal_layers", "").split("-")[-1]
    if top_layer != target["top_layer"]:
        failures.append(f"signals route up to {top_layer}, not {target['top_layer']}")
    for name, pin in design["pins"].items():
        if pin["power"]:
            if pin["layers"] != {target["supply_layer"]}:
                failures.append(f"supply pin {name} is on {sorted(pin['layers'])}, not {target['supply_layer']}")
        elif any(int(layer[1:]) > int(target["top_layer"][1:]) for layer in pin["layers"] if layer[1:].isdigit()):
            failures.append(f"pin {name} is on {sorted(pin['layers'])}, above {target['top_layer']}")

    # Scan flops
    scan = plain = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("SDFH"):
            scan += 1
        elif master.startswith("DFFHQN"):
            if matches(name, PLAIN_FLOPS):
                plain += 1
            else:
                failures.append(f"{name} is a functional flop without scan ({master})")
        elif master.startswith("DFFASRHQN"):
            if matches(name, ASYNC_FLOPS):
                plain += 1
            else:
                failures.append(f"{name} has an asynchronous reset outside the reset synchronizers")
        elif master.startswith(("DFF", "SDF")):
            failures.append(f"{name} uses {master}, which has no place in the flow")

    print(f"{level}: die {width:.3f} x {height:.3f} um ({width * height:.1f} um2, {width / height:.4f}:1), "
          f"starting utilization {100 * utilization:.2f}%, {scan} scan flops, {plain} plain flops")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--results", required=True, help="the level's build folder")
    parser.add_argument("--branch-results", default="build/dpd_branch",
                        help="dpd_branch's build folder, for the top")
    parser.add_argument("--move-pin", action="append", default=[], metavar="PIN=SIDE",
                        help="move a pin to another edge before the checks, to see them fail")
    parser.add_argument("--die-width", type=float, metavar="UM",
                        help="take the die as this wide before the checks, to see them fail")
    args = parser.parse_args()

    failures = check(args)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
