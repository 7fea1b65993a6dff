#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_avoid.py : places of spares that the tie route could not serve
# ---------------------------------------------------------------------------
"""Appends to the avoid list the boxes of spares named in a route log or
lying under a DRC marker, so that the next round places them elsewhere."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boxes", required=True, help="spares_boxes.txt: name x0 y0 x1 y1 in DBU")
    parser.add_argument("--log", help="the route log, for pins without access")
    parser.add_argument("--drc", help="the DRC report of the spliced layout")
    parser.add_argument("--avoid", required=True, help="the avoid list, appended to")
    args = parser.parse_args()

    boxes = {}
    for line in open(args.boxes):
        name, *corners = line.split()
        boxes[name] = [int(value) for value in corners]

    chosen = set()
    if args.log:
        chosen |= set(re.findall(r"No access point for (spare_[^/\s]+)/", open(args.log).read()))
    if args.drc:
        text = open(args.drc).read()
        for sources, corners in re.findall(r"srcs: (.*?)\n\s*bbox = \((.*?)\) on Layer", text.replace(") - (", ", ")):
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners.split(","))
            names = re.findall(r"(?:inst|net):(spare_c\d+)", sources)
            if not names:
                continue
            for name, (bx0, by0, bx1, by1) in boxes.items():
                if name.startswith(tuple(n + "_" for n in names)) and bx0 <= x1 + 100 and bx1 >= x0 - 100 \
                        and by0 <= y1 + 100 and by1 >= y0 - 100:
                    chosen.add(name)
    chosen = sorted(chosen & set(boxes))
    if not chosen:
        sys.exit("spare_avoid: nothing in the log or report names a spare that can be moved")
    with open(args.avoid, "a") as out:
        for name in chosen:
            out.write(" ".join(str(value) for value in boxes[name]) + "\n")
    print(f"spare_avoid: {len(chosen)} places avoided: {' '.join(chosen)}")


if __name__ == "__main__":
    main()
