#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# marker_nets.py : nets named by the markers of a DRC report
# ---------------------------------------------------------------------------
"""Adds the nets of every marker of a DRC report to a list of nets to route."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="DRC report of the spliced layout")
    parser.add_argument("--nets", required=True, help="list of nets to route, one a line, extended in place")
    parser.add_argument("--special", default="VDD,VSS", help="nets that are never routed")
    args = parser.parse_args()

    text = open(args.drc).read()
    found = set(re.findall(r"net:(\S+)", text)) - set(args.special.split(","))
    names = [line.strip() for line in open(args.nets) if line.strip()]
    added = sorted(found - set(names))
    if not added:
        sys.exit("marker_nets: the markers name no net that is not routed already")
    with open(args.nets, "w") as out:
        out.write("\n".join(names + added) + "\n")
    print(f"marker_nets: {len(added)} nets added beside the markers: {' '.join(added[:8])}")


if __name__ == "__main__":
    main()
