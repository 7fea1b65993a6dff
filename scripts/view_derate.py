#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_derate.py : on-chip variation into a view's delay arcs
# ---------------------------------------------------------------------------
"""Scale the delay tables of a written Liberty view by the derates that
the writing session measured, and add the guards. Each delay arc of the
view comes as two timing groups, the one with an sdf_cond holding the
early times. Transitions are left as written."""

import argparse
import re
import sys

DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")
CHECK_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
GROUP = re.compile(r"(\n      timing\(\) \{\n)(.*?)(\n      \})", re.S)
DELAY_TABLE = re.compile(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^;]*)(\);)")
CHECK_TABLE = re.compile(r"((?:rise_constraint|fall_constraint)\(\w+\) \{\s*values\()([^;]*)(\);)")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
PIN = re.compile(r"\n    pin\(\"([^\"]+)\"\) \{")


def field(body, name):
    match = re.search(rf"\b{name} : \"?([^\";]+)\"?;", body)
    return match.group(1) if match else ""


def numbers(body):
    return [float(value) for table in DELAY_TABLE.finditer(body) for value in NUMBER.findall(table.group(2))]


def changed(body, tables, change):
    def table(match):
        values = NUMBER.sub(lambda number: f"{change(float(number.group(0))):.2f}", match.group(2))
        return match.group(1) + values + match.group(3)
    return tables.sub(table, body)


def read_factors(path):
    """Late and early factor by output pin and arc kind (edge or through)."""
    factors = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 4:
            sys.exit(f"view_derate: {path}:{number}: not pin, kind, late and early")
        factors[(words[0], words[1])] = (float(words[2]), float(words[3]))
    return factors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factors", required=True, help="pin, edge or through, late and early factor a line")
    parser.add_argument("--late-guard", type=float, default=0.0, help="share added to every late delay")
    parser.add_argument("--late-guard-ps", type=float, default=0.0, help="ps added to every late delay")
    parser.add_argument("--early-guard", type=float, default=0.0, help="share taken off every early delay")
    parser.add_argument("--early-guard-ps", type=float, default=0.0, help="ps taken off every early delay")
    parser.add_argument("--check-guard", type=float, default=0.0, help="ps added to every setup and hold table")
    parser.add_argument("view", help="Liberty view, rewritten in place")
    args = parser.parse_args()

    text = open(args.view).read()
    if "derated-by: view_derate.py" in text:
        sys.exit(f"view_derate: {args.view} is derated already")
    factors = read_factors(args.factors)
    pins = [(match.start(), match.group(1)) for match in PIN.finditer(text)]

    # Delay arcs by pin, related pin, type and sense, each with its two groups
    arcs = {}
    checks = []
    for match in GROUP.finditer(text):
        body = match.group(2)
        kind = field(body, "timing_type")
        if kind in CHECK_TYPES:
            checks.append(match)
        if kind not in DELAY_TYPES:
            continue
        pin = [name for start, name in pins if start < match.start()][-1]
        key = (pin, field(body, "related_pin"), kind, field(body, "timing_sense"))
        side = "early" if "sdf_cond" in body else "late"
        if side in arcs.setdefault(key, {}):
            sys.exit(f"view_derate: two {side} groups for {key}")
        arcs[key][side] = match

    faults = []
    changes = {}
    for key, sides in arcs.items():
        if set(sides) != {"early", "late"}:
            faults.append(f"{key}: only a {', '.join(sides)} group")
            continue
        if min(numbers(sides["early"].group(2))) > min(numbers(sides["late"].group(2))):
            faults.append(f"{key}: early times above the late ones")
        factor = factors.get((key[0], "through" if key[2] == "combinational" else "edge"))
        if factor is None:
            faults.append(f"{key}: no factor measured")
            continue
        late, early = factor
        if not (1.0 <= late < 1.5 and 0.5 < early <= 1.0):
            faults.append(f"{key}: factors {late} and {early} out of range")
        late *= 1.0 + args.late_guard
        early *= 1.0 - args.early_guard
        changes[sides["late"].start(2)] = (DELAY_TABLE, lambda value, late=late: value * late + args.late_guard_ps)
        changes[sides["early"].start(2)] = (DELAY_TABLE,
                                            lambda value, early=early: value * early - args.early_guard_ps)
    if faults:
        sys.exit("view_derate: " + "\n  ".join(faults))
    for match in checks:
        changes[match.start(2)] = (CHECK_TABLE, lambda value: value + args.check_guard)

    pieces = []
    position = 0
    for match in GROUP.finditer(text):
        if match.start(2) in changes:
            tables, change = changes[match.start(2)]
            pieces.append(text[position:match.start(2)])
            pieces.append(changed(match.group(2), tables, change))
            position = match.end(2)
    pieces.append(text[position:])

    early_ps = f" and {args.early_guard_ps} ps" if args.early_guard_ps else ""
    header = (f"/* derated-by: view_derate.py, factors {args.factors}, late guard {args.late_guard} "
              f"and {args.late_guard_ps} ps, "
              f"early guard {args.early_guard}{early_ps}, "
              f"check guard {args.check_guard} ps */\n")
    open(args.view, "w").write(header + "".join(pieces))
    print(f"view_derate: {args.view}: {len(arcs)} delay arcs and {len(checks)} checks")


if __name__ == "__main__":
    main()
