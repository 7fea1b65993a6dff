#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_share.py : threshold flavours of a level's standard cells
# ---------------------------------------------------------------------------
"""Share of each threshold flavour among the logic cells of a routed level."""

import argparse
import os
import re
import sys

SLVT_LIMIT = 0.28
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the level's build folder")
    args = parser.parse_args()

    text = open(os.path.join(args.results, "final.def")).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    counts = {"SL": 0, "L": 0, "R": 0}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        flavour = FLAVOUR.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    for name, tag in (("SLVT", "SL"), ("LVT", "L"), ("RVT", "R")):
        print(f"{name:5} {counts[tag]:7d}  {100 * counts[tag] / total:5.1f}%")
    share = counts["SL"] / total
    print(f"SLVT share {100 * share:.1f}% of {total} logic cells, limit {100 * SLVT_LIMIT:.0f}%")
    print(f"{1 if share <= SLVT_LIMIT else 0} passed, {0 if share <= SLVT_LIMIT else 1} failed")
    sys.exit(0 if share <= SLVT_LIMIT else 1)


if __name__ == "__main__":
    main()
