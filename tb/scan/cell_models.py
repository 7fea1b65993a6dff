#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_models.py : ASAP7 cell models for zero-delay scan simulation
# ---------------------------------------------------------------------------
"""Writes one Verilog file of the kit's cell models for every threshold."""

import argparse
import glob
import os
import re

THRESHOLDS = ["R", "L", "SL"]

# Clock to output of every flop and latch, in the cells' 1ns/10ps units
OUTPUT_DELAY = "0.01"


def specify_to_assigns(body):
    # The timing checks are what drive the delayed_* nets. Without the
    # specify block they are tied to their pins instead.
    body = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "", body, flags=re.S)
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body)
    if not header:
        return body
    ports = header.group(1).replace(" ", "").split(",")
    pins = [pin for pin in ports if re.search(rf"\bdelayed_{pin}\b", body)]
    if not pins:
        return body
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
    return body.replace("\t// Function\n", assigns + "\n\t// Function\n", 1)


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
        for module in re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M):
            module = specify_to_assigns(module)
            if os.path.basename(path).startswith("asap7sc7p5t_SEQ"):
                # A zero-delay clock tree takes more delta cycles than a
                # flop's output, so the next flop could take the new bit.
                # Every flop and latch output therefore lags by 10 ps.
                module = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({OUTPUT_DELAY}) (\2,", module, flags=re.M)
            modules.append(module)

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for primitive in primitives.values():
            handle.write(primitive + "\n\n")
        for threshold in THRESHOLDS:
            for module in modules:
                handle.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") + "\n\n")
    print(f"cell_models: {len(modules)} cells in {len(THRESHOLDS)} thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
