#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_pins.py : a grade's LEF abstracts against the base grade's
# ---------------------------------------------------------------------------
"""Outline and pins of each pair of LEF abstracts, the base grade's first:
the macro's class, origin, size and foreign point, and every pin's name,
direction, use, layers and shapes, to the database unit. Obstructions are
listed, not compared. With --make-fault, writes a copy of an abstract with
one pin's shapes moved."""

import argparse
import hashlib
import re
import sys


def read_lef(path):
    """The first macro of a LEF file, with its pins' shapes in database units."""
    macro = {"pins": {}, "obs": set(), "path": path}
    unit = 1000
    pin = None
    layer = None
    in_obs = False
    text = re.sub(r"#[^\n]*", "", open(path).read())
    words = text.replace(";", " ; ").split()
    at = 0
    while at < len(words):
        word = words[at]
        if word == "DATABASE" and words[at + 1] == "MICRONS":
            unit = int(words[at + 2])
        elif word == "MACRO" and "name" not in macro:
            macro["name"] = words[at + 1]
        elif word == "CLASS" and pin is None and not in_obs:
            macro["class"] = " ".join(words[at + 1:words.index(";", at)])
        elif word == "FOREIGN" and pin is None:
            macro["foreign"] = " ".join(words[at + 1:words.index(";", at)])
        elif word in ("ORIGIN", "SIZE", "SYMMETRY", "SITE") and pin is None and not in_obs:
            macro[word.lower()] = " ".join(words[at + 1:words.index(";", at)])
        elif word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[at + 1]] = pin
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = words[at + 1]
        elif word == "USE" and pin is not None:
            pin["use"] = words[at + 1]
        elif word == "OBS":
            in_obs = True
            pin = None
        elif word == "LAYER" and (pin is not None or in_obs):
            layer = words[at + 1]
            if in_obs:
                macro["obs"].add(layer)
        elif word in ("RECT", "POLYGON") and pin is not None:
            end = words.index(";", at)
            values = [value for value in words[at + 1:end] if value != "MASK"]
            if words[at + 1] == "MASK":
                values = values[1:]
            points = tuple(round(float(value) * unit) for value in values)
            pin["shapes"].append((layer, word, points))
            at = end
        elif word == "END" and at + 1 < len(words):
            following = words[at + 1]
            if pin is not None and following in macro["pins"] and macro["pins"][following] is pin:
                pin = None
            elif in_obs and following not in ("LIBRARY",) and following != macro.get("name"):
                in_obs = False
            elif following == macro.get("name"):
                break
        at += 1
    macro["unit"] = unit
    return macro


def offset(base, grade, unit):
    """The move of a pin whose shapes keep their layers and sizes, else None."""
    if len(base) != len(grade):
        return None
    moves = set()
    for (layer, kind, old), (new_layer, new_kind, new) in zip(sorted(base), sorted(grade)):
        if layer != new_layer or kind != new_kind or len(old) != len(new):
            return None
        shift = {(new[index] - old[index], new[index + 1] - old[index + 1]) for index in range(0, len(old), 2)}
        if len(shift) != 1:
            return None
        moves |= shift
    if len(moves) != 1:
        return None
    dx, dy = moves.pop()
    return f"moved by ({dx / unit:+.3f}, {dy / unit:+.3f}) um"


def compare(base, grade, items, notes):
    name = grade.get("name")
    same = base.get("name") == name
    items.append((same, f"{name}: macro {name}, the base grade's {base.get('name')}"))
    for key in ("class", "origin", "size", "foreign", "symmetry", "site"):
        if key in base or key in grade:
            same = base.get(key) == grade.get(key)
            items.append((same, f"{name} {key}: {grade.get(key)}, the base grade's {base.get(key)}"))

    missing = sorted(set(base["pins"]) - set(grade["pins"]))
    extra = sorted(set(grade["pins"]) - set(base["pins"]))
    items.append((not missing and not extra,
                  f"{name} pins: {len(grade['pins'])} in the grade, {len(base['pins'])} in the base grade, "
                  f"missing {missing[:4]}, extra {extra[:4]}"))

    common = sorted(set(base["pins"]) & set(grade["pins"]))
    for key in ("direction", "use"):
        turned = [pin for pin in common if base["pins"][pin][key] != grade["pins"][pin][key]]
        items.append((not turned, f"{name} {key}s: {len(turned)} of {len(common)} pins differ {turned[:4]}"))

    def layers(pin):
        return sorted({layer for layer, _, _ in pin["shapes"]})
    relayered = [pin for pin in common if layers(base["pins"][pin]) != layers(grade["pins"][pin])]
    counts = {}
    for pin in common:
        for layer in layers(grade["pins"][pin]):
            counts[layer] = counts.get(layer, 0) + 1
    spread = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
    items.append((not relayered, f"{name} layers: {len(relayered)} pins on other layers {relayered[:4]} ({spread})"))

    moved = []
    for pin in common:
        if pin in relayered:
            continue
        old, new = sorted(base["pins"][pin]["shapes"]), sorted(grade["pins"][pin]["shapes"])
        if old != new:
            moved.append(f"{pin} {offset(old, new, grade['unit']) or 'reshaped'}")
    shapes = sum(len(grade["pins"][pin]["shapes"]) for pin in common)
    items.append((not moved, f"{name} shapes: {len(moved)} of {len(common)} pins moved or reshaped "
                             f"({shapes} shapes compared) {moved[:4]}"))

    if base["obs"] != grade["obs"]:
        notes.append(f"{name}: obstruction layers differ, only in the base grade {sorted(base['obs'] - grade['obs'])}, "
                     f"only in the grade {sorted(grade['obs'] - base['obs'])} (not compared)")


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def make_fault(pin, dx, dy, source, target):
    """Writes SOURCE to TARGET with PIN's RECT shapes moved by DX, DY um."""
    lines = open(source).read().split("\n")
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g} ;"
            moved += 1
    if not moved:
        sys.exit(f"handoff_pins: no RECT of pin {pin} in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"handoff_pins: {target}: {moved} shapes of {pin} moved by ({dx:g}, {dy:g}) um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", metavar=("BASE", "GRADE"), default=[],
                        help="the base grade's abstract and the grade's")
    parser.add_argument("--make-fault", nargs=5, metavar=("PIN", "DX", "DY", "LEF", "COPY"))
    args = parser.parse_args()
    if args.make_fault:
        pin, dx, dy, source, target = args.make_fault
        make_fault(pin, float(dx), float(dy), source, target)
        return
    if not args.pair:
        sys.exit("handoff_pins: no --pair given")

    items = []
    notes = []
    for base_path, grade_path in args.pair:
        try:
            base, grade = read_lef(base_path), read_lef(grade_path)
        except (OSError, ValueError, IndexError) as error:
            items.append((False, f"{grade_path}: not read ({error})"))
            continue
        if not base["pins"] or not grade["pins"]:
            items.append((False, f"{grade_path}: no pins read from one of the pair"))
            continue
        compare(base, grade, items, notes)
        notes.append(f"{grade.get('name')}: base grade {base_path} {sha256(base_path)[:16]}, "
                     f"grade {grade_path} {sha256(grade_path)[:16]}")

    for passed, text in items:
        print(("PASS " if passed else "FAIL ") + text)
    for text in notes:
        print("NOTE " + text)
    failed = sum(1 for passed, _ in items if not passed)
    print(f"{len(items) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
