#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py : power of one level by unit, kind and clock gate
# ---------------------------------------------------------------------------
"""Power of one signed-off level by unit, by kind and by clock gate, from the
power run of a sign-off folder and the level's final netlist.

Usage: python3 scripts/power_table.py build/signoff/bayamo_dpd
    --netlist build/bayamo_dpd/final.v [--run "run TE4"] [--out FILE.rst]
    [--save-json FILE.json] [--before FILE.json] [--drop-kind KIND]

The folder must hold report.json, power/instances.tsv and
activity/activity.tcl. --drop-kind leaves one kind out of the sum, so that
the sum check can be seen to fail (for example --drop-kind memory_fixed).
"""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_PCT = 0.5

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# ASAP7 cell families
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
MEMORY = re.compile(r"^fake(ram|regfile)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MEMORY_CLOCK_PINS = ("clk", "rclk", "wclk")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")

KINDS = [
    ("memory_clock", "memory clock pins"),
    ("memory_fixed", "memory fixed figures"),
    ("registers", "registers"),
    ("clock_gates", "clock gates"),
    ("clock_tree", "clock tree"),
    ("hold", "hold buffers"),
    ("other", "other logic"),
    ("branches", "hardened branches"),
    ("leakage", "leakage"),
    ("spares", "spares"),
]

# Lines that the sign-off writes after the settings
TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def fail(message):
    sys.exit(f"power_table: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.load(open(need(path)))
        figures = report["figures"]
        for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            float(figures[key])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is not a sign-off report with power figures ({error})")
    notes = [note for check in report.get("checks", {}).values() for note in check.get("notes", [])]
    return report["name"], figures, notes


def read_table(path):
    lines = open(need(path)).read().splitlines()
    if not lines or lines[0] != HEADER:
        fail(f"{path} does not start with the header {HEADER!r}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number} is not understood: {line!r}")
        if not all(math.isfinite(value) and value >= 0 for value in watts):
            fail(f"{path} line {number} has a negative or undefined power")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * watts[3] + 1e-15:
            fail(f"{path} line {number}: total_w is not the sum of its parts")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], *watts)
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_activity(path):
    setting = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = 0
    for number, line in enumerate(open(need(path)).read().splitlines(), 1):
        match = setting.match(line)
        if match and trailer == 0:
            try:
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
                continue
            except ValueError:
                pass
        elif trailer < len(TRAILER) and line == TRAILER[trailer]:
            trailer += 1
            continue
        fail(f"{path} line {number} is not understood: {line[:100]!r}")
    if trailer != len(TRAILER):
        fail(f"{path} ends before the lines that apply the activity, so it is cut short")
    return activity


TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


def read_netlist(path):
    """{instance: (cell, {pin: [net bits]})} of a flat structural netlist."""
    tokens = [token[1:] if token.startswith("\\") else token
              for token in TOKEN.findall(open(need(path)).read()) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r} but found {token!r} near token {position}")
        position += 1
        return token

    def bits():
        token = take()
        if token == "{":
            found = []
            while True:
                found += bits()
                separator = take()
                if separator == "}":
                    return found
                if separator != ",":
                    fail(f"{path}: {separator!r} in a concatenation")
        if re.match(r"^\d+'", token):
            return [token]
        if not re.match(r"^[^(){}\[\]:;,.=]", token):
            fail(f"{path}: {token!r} is not a net")
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = take()
            if tokens[position] == ":":
                fail(f"{path}: the part-select {token}[{index}:...] is not supported")
            take("]")
            return [f"{token}[{index}]"]
        return [token]

    take("module")
    take()
    take("(")
    while take() != ")":
        pass
    take(";")
    instances = {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            while take() != ";":
                pass
            continue
        if not re.match(r"^[A-Za-z_]", word) or word in ("assign", "module"):
            fail(f"{path}: the statement starting with {word!r} is not understood (a flat netlist of cells is needed)")
        name = take()
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = [] if tokens[position] == ")" else bits()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            fail(f"{path}: {name} is instantiated twice")
        instances[name] = (word, pins)
    if position != len(tokens):
        fail(f"{path} holds more than one module; a flat netlist is needed")
    return instances


def read_macro_figures(path):
    try:
        limits = tomllib.load(open(need(path), "rb"))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    return {master: float(milliwatts) for master, milliwatts in limits.get("power", {}).get("macro_mw", {}).items()}


# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------

def is_block(cell):
    return not STANDARD.search(cell) and not MEMORY.match(cell)


def is_clock_mux(name, cell):
    # The project's clock_mux is an AO22 with clk1 on A1 and clk0 on B1.
    return cell.startswith("AO22") and name.endswith("u_mux.u_mux")


def clock_sink(name, cell, pin, spare):
    if REGISTER.match(cell) and pin == "CLK" and not spare(name):
        return "register"
    if MEMORY.match(cell) and pin in MEMORY_CLOCK_PINS:
        return "memory"
    if is_block(cell) and pin.endswith("clk"):
        return "branch"
    return None


class Netlist:
    def __init__(self, instances, spare):
        self.instances = instances
        self.spare = spare
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS and STANDARD.search(cell):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def sinks(self):
        """All register, memory and branch clock pins, as {(instance, pin): sort}."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                sort = clock_sink(name, cell, pin, self.spare)
                if sort and len(nets) == 1 and not re.match(r"^\d+'", nets[0]):
                    found[(name, pin)] = sort
        return found

    def tree(self, sinks):
        """Buffers, inverters and clock muxes that lie between a clock root and a clock pin."""
        starts = [self.net(name, pin) for name, pin in sinks]
        starts += [self.net(name, "CLK") for name, (cell, _) in self.instances.items() if GATE.match(cell)]
        members, seen = set(), set()
        stack = starts
        while stack:
            net = stack.pop()
            if net is None or net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            if BUFFER.match(cell) and pin == "Y":
                members.add(name)
                stack.append(self.net(name, "A"))
            elif is_clock_mux(name, cell):
                members.add(name)
                stack += [self.net(name, "A1"), self.net(name, "B1")]
            elif GATE.match(cell):
                stack.append(self.net(name, "CLK"))
        return members

    def behind(self, gate):
        """Clock pins reached from a gate's GCLK through buffers, inverters, clock muxes and further gates."""
        found, nested, seen = {}, [], set()
        stack = [self.net(gate, "GCLK")]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name][0]
                if BUFFER.match(cell) and pin == "A":
                    stack.append(self.net(name, "Y"))
                elif is_clock_mux(name, cell) and pin in ("A1", "B1"):
                    stack.append(self.net(name, "Y"))
                elif GATE.match(cell) and pin == "CLK":
                    nested.append(name)
                    stack.append(self.net(name, "GCLK"))
                elif sort := clock_sink(name, cell, pin, self.spare):
                    found[(name, pin)] = sort
        return found, nested


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def simple_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power of one level by unit, kind and clock gate.")
    parser.add_argument("folder", help="sign-off folder of the level, or a copy of its power inputs")
    parser.add_argument("--netlist", required=True, help="the level's final netlist (build/LEVEL/final.v)")
    parser.add_argument("--limits", help="limits file with power.macro_mw (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--run", help="origin of the inputs, for the generated comment (e.g. \"run TE4\")")
    parser.add_argument("--out", help="rst fragment to write")
    parser.add_argument("--save-json", help="JSON file for a later --before")
    parser.add_argument("--before", help="JSON file written earlier with --save-json")
    parser.add_argument("--drop-kind", choices=[key for key, _ in KINDS], help="fault mode: leave one kind out of the sum")
    arguments = parser.parse_args()

    folder = arguments.folder.rstrip("/")
    level, figures, notes = read_report(os.path.join(folder, "report.json"))
    table = read_table(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    macro_figures = read_macro_figures(arguments.limits or os.path.join(REPO, "signoff", f"{level}.limits.toml"))
    before = None
    if arguments.before:
        if os.path.isdir(arguments.before):
            fail("--before takes the JSON file that --save-json wrote, not a folder")
        try:
            before = json.load(open(need(arguments.before)))
            before_kinds = before["kinds"]
            for entry in before_kinds.values():
                entry["count"], entry["mw"] = int(entry["count"]), float(entry["mw"])
            before_mw = sum(entry["mw"] for entry in before_kinds.values())
            before["power_mw"] = float(before["power_mw"])
        except (ValueError, KeyError, TypeError, AttributeError):
            fail(f"{arguments.before} was not written by --save-json")
        if before.get("level") != level:
            fail(f"{arguments.before} is of {before.get('level')}, not {level}")
        if abs(before_mw - before["power_mw"]) > TOLERANCE_PCT / 100 * before["power_mw"]:
            fail(f"the kinds of {arguments.before} add up to {before_mw:.3f} mW, not its {before['power_mw']:.3f} mW")

    def spare(name):
        return name.startswith("spare_")

    netlist = Netlist(read_netlist(arguments.netlist), spare)
    if netlist.instances.keys() != table.keys():
        missing = sorted(table.keys() - netlist.instances.keys())[:3] + sorted(netlist.instances.keys() - table.keys())[:3]
        fail(f"the netlist and the power table name different instances (first: {', '.join(missing)})")
    for name, (cell, *_) in table.items():
        if netlist.instances[name][0] != cell:
            fail(f"{name} is {cell} in the power table but {netlist.instances[name][0]} in the netlist")

    # The table's own sums against the report
    for column, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        total = sum(row[column] for row in table.values()) * 1e3
        if abs(total - figures[key]) > 1e-6 * abs(figures[key]) + 1e-9:
            fail(f"the table's {key} is {total:.6f} mW but the report gives {figures[key]:.6f} mW, so they are not of one run")

    # Figures that sign-off adds to macros outside the table
    memories = sorted(name for name, row in table.items() if MEMORY.match(row[0]))
    blocks = sorted(name for name, row in table.items() if is_block(row[0]))
    fixed = {name: macro_figures.get(table[name][0], 0.0) / 1e3 for name in memories}
    residual = (figures["macro_power_mw"] - sum(table[name][4] for name in memories + blocks) * 1e3) / 1e3
    added = {}
    if blocks:
        each = (residual - sum(fixed.values())) / len(blocks)
        for name in blocks:
            master = table[name][0]
            stated = [match[1] for note in notes if (match := re.match(rf"^each {re.escape(master)} counts with the (\S+) mW of its own run$", note))]
            if not stated or f"{each * 1e3:.4g}" != stated[0]:
                fail(f"{name} comes to {each * 1e3:.4g} mW after the memories' fixed figures, "
                     f"but the report states {stated[0] if stated else 'no figure'} for {master}")
            added[name] = each
    elif abs(residual - sum(fixed.values())) > 1e-9:
        fail(f"macro_power_mw leaves {residual * 1e3:.4f} mW beyond the table, "
             f"but the limits' macro_mw give {sum(fixed.values()) * 1e3:.4f} mW")

    # Kinds
    sinks = netlist.sinks()
    tree = netlist.tree(sinks)

    def kind_of(name, cell):
        if is_block(cell):
            return "branches"
        if MEMORY.match(cell):
            return "memory_clock"
        if spare(name):
            return "spares"
        if REGISTER.match(cell):
            return "registers"
        if GATE.match(cell):
            return "clock_gates"
        # CTS names its buffers clkbuf_* (and dummy loads clkload*), and the trace finds the rest.
        if name in tree or name.startswith(("clkbuf_", "clkload")):
            return "clock_tree"
        if re.match(r"^hold\d+$", name) and BUFFER.match(cell):
            return "hold"
        return "other"

    kinds = {key: {"count": 0, "watts": 0.0} for key, _ in KINDS}
    units = defaultdict(lambda: {"cells": 0, "dynamic": 0.0, "leakage": 0.0, "fixed": 0.0})
    for name, (cell, internal, switching, leakage, _) in table.items():
        unit = name.split(".")[0] if "." in name else "top level"
        if PHYSICAL.match(cell):
            if internal + switching > 0:
                fail(f"the physical cell {name} ({cell}) has dynamic power")
            kinds["leakage"]["watts"] += leakage
            units[unit]["leakage"] += leakage
            continue
        kind = kind_of(name, cell)
        kinds[kind]["count"] += 1
        kinds[kind]["watts"] += internal + switching
        kinds["leakage"]["count"] += leakage > 0
        kinds["leakage"]["watts"] += leakage
        if kind == "branches":
            unit = "hardened branches"
        units[unit]["cells"] += 1
        units[unit]["dynamic"] += internal + switching
        units[unit]["leakage"] += leakage
        units[unit]["fixed"] += fixed.get(name, 0.0) + added.get(name, 0.0)
    kinds["memory_fixed"] = {"count": sum(1 for watts in fixed.values() if watts > 0), "watts": sum(fixed.values())}
    kinds["branches"]["watts"] += sum(added.values())

    # Sum check
    total_mw = sum(entry["watts"] for key, entry in kinds.items() if key != arguments.drop_kind) * 1e3
    off_pct = round(100 * (total_mw - figures["power_mw"]) / figures["power_mw"], 3) + 0.0
    passed = abs(off_pct) <= TOLERANCE_PCT
    check = (f"sum check: kinds {total_mw:.3f} mW, power_mw {figures['power_mw']:.3f} mW, {off_pct:+.3f}% "
             f"(limit {TOLERANCE_PCT}%)" + (f", {arguments.drop_kind} left out" if arguments.drop_kind else "")
             + (": PASS" if passed else ": FAIL"))

    # Clock gates
    gates = sorted(name for name, (cell, _) in netlist.instances.items() if GATE.match(cell))
    gate_rows, gated = [], {}
    for gate in gates:
        density = []
        for pin in ("CLK", "GCLK"):
            if f"{gate}.{pin}" not in activity:
                fail(f"activity.tcl has no activity for {gate}/{pin}")
            density.append(activity[f"{gate}.{pin}"][0])
        if density[0] <= 0:
            fail(f"{gate}/CLK has no toggles, so its duty is undefined")
        found, nested = netlist.behind(gate)
        gated |= found
        sorts = list(found.values())
        gate_rows.append({"gate": gate, "clk_mhz": density[0] / 2e6, "duty": density[1] / density[0],
                          "registers": sorts.count("register"), "memories": sorts.count("memory"),
                          "branches": sorts.count("branch"), "nested": len(nested)})
    clock_pins = [key for key, sort in sinks.items() if sort in ("register", "memory")]
    behind = [key for key in clock_pins if key in gated]
    share = 100 * len(behind) / len(clock_pins) if clock_pins else 0.0
    branch_pins = [key for key, sort in sinks.items() if sort == "branch"]

    # Text
    source = folder + (f" ({arguments.run})" if arguments.run else "")
    lines = [f".. Generated by scripts/power_table.py from {source} and {arguments.netlist}.", ""]

    unit_rows = [[unit, entry["cells"], mw(entry["dynamic"]), mw(entry["leakage"]), mw(entry["fixed"]),
                  mw(entry["dynamic"] + entry["leakage"] + entry["fixed"])]
                 for unit, entry in sorted(units.items(), key=lambda item: -(item[1]["dynamic"] + item[1]["leakage"] + item[1]["fixed"]))]
    unit_rows.append(["total", sum(entry["cells"] for entry in units.values()),
                      mw(sum(entry["dynamic"] for entry in units.values())), mw(sum(entry["leakage"] for entry in units.values())),
                      mw(sum(entry["fixed"] for entry in units.values())),
                      mw(sum(entry["dynamic"] + entry["leakage"] + entry["fixed"] for entry in units.values()))])
    lines += [f"The power of {level} at the workload is given by unit in the following table, in which dynamic is "
              "internal and switching power, fixed is the figure that sign-off adds to each memory and hardened "
              "branch, and fillers and tap cells are not counted as cells.", "",
              simple_table(["Unit", "Cells", "Dynamic mW", "Leakage mW", "Fixed mW", "Total mW"], unit_rows), ""]

    kind_rows = []
    for key, label in KINDS:
        entry = kinds[key]
        if key == "branches" and not blocks and not (before and before_kinds.get(key, {}).get("count")):
            continue
        row = [label]
        if before:
            old = before_kinds.get(key, {"count": 0, "mw": 0.0})
            row += [old["count"], f"{old['mw']:.3f}", f"{100 * old['mw'] / before['power_mw']:.1f}"]
        dropped = key == arguments.drop_kind
        row += [entry["count"], "left out" if dropped else mw(entry["watts"]),
                "" if dropped else f"{100 * entry['watts'] * 1e3 / figures['power_mw']:.1f}"]
        kind_rows.append(row)
    total_row = ["total"]
    if before:
        total_row += ["", f"{before_mw:.3f}", f"{100 * before_mw / before['power_mw']:.1f}"]
    total_row += ["", f"{total_mw:.3f}", f"{100 * total_mw / figures['power_mw']:.1f}"]
    kind_rows.append(total_row)
    header = ["Kind"] + (["Before count", "Before mW", "Before %"] if before else []) + ["Count", "mW", "Share %"]
    lines += [("The kinds in the following table exclude one another " if not before else
               f"The kinds in the following table, before ({before.get('run') or before.get('source')}) and now, exclude one another ")
              + f"and add up to {total_mw:.3f} mW, {abs(off_pct):.3f}% from the {figures['power_mw']:.3f} mW "
              "of sign-off, with all leakage in its own row, the spare flops among the spares and any root clock mux "
              "in the clock tree.", "",
              simple_table(header, kind_rows), ""]

    # Pins behind a nested gate count for the outer gate too, and once in the last row.
    nesting = any(row["nested"] for row in gate_rows)
    gate_table = [[row["gate"], f"{row['clk_mhz']:.1f}", f"{row['duty']:.4f}", row["registers"], row["memories"]]
                  + ([row["branches"]] if branch_pins else []) + ([row["nested"]] if nesting else []) for row in gate_rows]
    gate_table.append(["all gates", "", "", sum(1 for key in behind if sinks[key] == "register"),
                       sum(1 for key in behind if sinks[key] == "memory")]
                      + ([sum(1 for key in branch_pins if key in gated)] if branch_pins else []) + ([""] if nesting else []))
    if gate_rows:
        lines += [f"The clock gates are listed in the following table with the duty of each (toggles on GCLK over "
                  f"toggles on CLK) and the clock pins behind it, so that {len(behind)} of the level's {len(clock_pins)} "
                  f"register and memory clock pins ({share:.1f}%) sit behind a gate"
                  + (f", as do {sum(1 for key in branch_pins if key in gated)} of the {len(branch_pins)} clock pins "
                     "of the hardened branches" if branch_pins else "") + ".", "",
                  simple_table(["Gate", "CLK MHz", "Duty", "Registers", "Memories"] + (["Branches"] if branch_pins else [])
                               + (["Gates behind"] if nesting else []), gate_table), ""]
    else:
        lines += [f"The level has no clock gates, so none of its {len(clock_pins)} register and memory clock pins "
                  "sits behind one.", ""]
    text = "\n".join(lines)
    print(text)
    print(check)
    if not passed:
        sys.exit(1)

    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
    if arguments.save_json:
        saved = {"level": level, "source": folder, "run": arguments.run, "power_mw": figures["power_mw"],
                 "kinds": {key: {"count": entry["count"], "mw": entry["watts"] * 1e3} for key, entry in kinds.items()},
                 "units": {unit: {"cells": entry["cells"], "dynamic_mw": entry["dynamic"] * 1e3, "leakage_mw": entry["leakage"] * 1e3,
                                  "fixed_mw": entry["fixed"] * 1e3} for unit, entry in units.items()},
                 "gates": gate_rows, "gated_clock_pins": len(behind), "clock_pins": len(clock_pins)}
        with open(arguments.save_json, "w") as file:
            json.dump(saved, file, indent=1)
            file.write("\n")


if __name__ == "__main__":
    main()
