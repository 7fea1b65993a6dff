#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# net_length.py : routed length of the nets that reach some instance pins
# ---------------------------------------------------------------------------
"""Routed wire length, from a routed DEF, of every signal net that reaches a
pin matching INST:PIN patterns (fnmatch), such as the branches' table write
ports (u_branch_*:tw_*): count, total, mean, largest and the longest nets.
A net without routing fails."""

import argparse
import fnmatch
import re
import sys


def routed_length(entry, units):
    length = 0.0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            length += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True, help="INST:PIN patterns, comma separated")
    parser.add_argument("--longest", type=int, default=5)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    patterns = [pattern.split(":") for pattern in args.pins.split(",")]
    lengths = {}
    unrouted = []
    for entry in section.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        if not any(fnmatch.fnmatchcase(inst.replace("\\", ""), i) and fnmatch.fnmatchcase(pin, p)
                   for inst, pin in pins for i, p in patterns):
            continue
        if "+ ROUTED" not in entry:
            unrouted.append(name.group(1))
            continue
        lengths[name.group(1)] = routed_length(entry, units)
    if not lengths and not unrouted:
        print(f"FAIL no net reaches {args.pins}")
        return 1
    if not lengths:
        print(f"FAIL none of the {len(unrouted)} nets reaching {args.pins} has routing")
        return 1
    values = sorted(lengths.values())
    print(f"nets reaching {args.pins}: {len(values)}, routed length total {sum(values):.0f} um, "
          f"mean {sum(values) / len(values):.1f} um, median {values[len(values) // 2]:.1f} um, "
          f"largest {values[-1]:.1f} um")
    for name, length in sorted(lengths.items(), key=lambda item: -item[1])[:args.longest]:
        print(f"  {length:7.1f} um  {name}")
    for name in unrouted:
        print(f"FAIL net {name} has no routing")
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
