#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_sinks.py : hold buffers of a routed netlist by the pins they serve
# ---------------------------------------------------------------------------
"""Counts a level's hold buffers (instances named holdN) by the kind of
pin at the end of their chains: a memory input, a hardened block's input,
a flop's scan input (SI), a flop's data input, an output port, or other.

usage: hold_sinks.py NETLIST [--fault]
With --fault the chains are read with the hold names ignored, so every
count must come out zero and the script must fail."""

import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
MEMORIES = ("fakeregfile", "fakeram")


def read(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"hold_sinks: no module in {path}")
    body = module.group(3)
    outputs = set()
    for line in body.split(";"):
        words = line.split()
        if words and words[0] == "output":
            outputs.update(name.strip() for name in re.sub(r"\[.*?\]", "", line[line.index("output") + 6:]).split(","))
    loads = defaultdict(list)
    drives = {}
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        cells[name] = master
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "rdata_out", "rd_out", "H", "L", "CON", "SN"):
                drives[name] = net
            else:
                loads[net].append((name, pin))
    return cells, loads, drives, outputs


def kind_of(cells, name, pin):
    master = cells[name]
    if master.startswith(MEMORIES):
        return "memory input"
    if master.startswith("dpd_branch"):
        return "branch input"
    if master.startswith(("SDFH", "DFF", "SDF")):
        return "scan input" if pin == "SI" else "flop data or enable"
    return None


def endpoint(cells, loads, drives, outputs, name, pin, depth=8):
    """The kind of the first register, memory or port that a load reaches
    through logic, as 'through logic to ...' when it is not the load itself."""
    kind = kind_of(cells, name, pin)
    if kind:
        return kind
    frontier = [(name, 0)]
    seen = set()
    while frontier:
        current, level = frontier.pop(0)
        if current in seen or level >= depth:
            continue
        seen.add(current)
        net = drives.get(current)
        if net is None:
            continue
        if net in outputs:
            return "logic, then output port"
        for load, load_pin in loads.get(net, []):
            kind = kind_of(cells, load, load_pin)
            if kind:
                return "logic, then " + kind
            frontier.append((load, level + 1))
    return "other logic"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    fault = "--fault" in sys.argv[2:]
    cells, loads, drives, outputs = read(sys.argv[1])
    pattern = re.compile(r"^hold\d+$") if not fault else re.compile(r"^$")
    holds = [name for name in cells if pattern.match(name)]
    counts = Counter()
    for name in holds:
        # Follow the chain of hold buffers to its first other load
        seen = set()
        frontier = [name]
        kinds = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            net = drives.get(current)
            if net is None:
                sys.exit(f"hold_sinks: {current} drives no net")
            if net in outputs:
                kinds.add("output port")
            for load, pin in loads.get(net, []):
                if pattern.match(load):
                    frontier.append(load)
                    continue
                kinds.add(endpoint(cells, loads, drives, outputs, load, pin))
        for kind in kinds:
            counts[kind] += 1
    if not holds:
        print("FAIL no hold buffers found")
        sys.exit(1)
    print(f"{len(holds)} hold buffers; the chains that they lie on end at:")
    for kind, count in counts.most_common():
        print(f"  {kind:22} {count:6d}")


if __name__ == "__main__":
    main()
