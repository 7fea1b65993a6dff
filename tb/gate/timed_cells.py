#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timed_cells.py : ASAP7 cell models for SDF-annotated simulation
# ---------------------------------------------------------------------------
"""Writes one Verilog file of the kit's cell models, specify blocks kept,
for every threshold."""

import argparse
import glob
import os
import re

THRESHOLDS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))

    primitives = {}
    modules = []
    for path in sources:
        text = open(path).read()
        for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.S | re.M):
            primitives[re.match(r"primitive\s+(\w+)", primitive).group(1)] = primitive
        modules += re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M)

    # The kit's models resolve 10 ps, which would round every annotated
    # delay to 10 ps. They are written at 1 ps instead.
    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for primitive in primitives.values():
            handle.write(primitive + "\n\n")
        for threshold in THRESHOLDS:
            for module in modules:
                handle.write("`celldefine\n")
                handle.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") + "\n")
                handle.write("`endcelldefine\n\n")
    print(f"timed_cells: {len(modules)} cells in {len(THRESHOLDS)} thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
