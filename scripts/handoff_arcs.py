#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_arcs.py : Liberty views' boundary arcs against flat timing
# ---------------------------------------------------------------------------
"""Slack at every boundary pin of both levels, by flat timing and by the
level's Liberty view, at SS, TT and FF. The difference is flat slack less
the view's: negative means the view is optimistic, which fails, and a
difference above the margin fails too. With --make-fault, writes a copy
of a view with one pin's late clock-to-output arcs 10% faster."""

import argparse
import os
import re
import sys

BLOCKS = ("bayamo_dpd", "dpd_branch")
CORNERS = ("SS", "TT", "FF")
CHECKS = ((2, "setup"), (3, "hold"))
ARCS = {("input", "setup"): "setup arc", ("input", "hold"): "hold arc",
        ("output", "setup"): "late clock to output", ("output", "hold"): "early clock to output",
        ("through", "setup"): "late combinational", ("through", "hold"): "early combinational"}
RESOLUTION = 0.005


def read_ports(path):
    found = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: unparsed line")
        found[words[0]] = (words[1], words[2], words[3], words[4])
    return found


def make_fault(pin, source, target):
    text = open(source).read()
    start = text.index(f'\n    pin("{pin}") {{')
    end = text.index("\n    }", start)
    body = text[start:end]
    groups = list(re.finditer(r"(      timing\(\) \{\n)(.*?)(\n      \})", body, re.S))
    late = [group for group in groups if "rising_edge" in group.group(2) and "sdf_cond" not in group.group(2)]
    if not late:
        sys.exit(f"handoff_arcs: {pin} has no late clock-to-output arc")

    def faster(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) * 0.9:.2f}", match.group(2))
        return match.group(1) + values
    changed = re.sub(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()([^;]*)", faster, late[0].group(2))
    body = body[:late[0].start(2)] + changed + body[late[0].end(2):]
    open(target, "w").write(text[:start] + body + text[end:])
    print(f"handoff_arcs: {target}: late clock-to-output arcs of {pin} 10% faster")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", help="folder of the BLOCK.LEVELS.CORNER sessions")
    parser.add_argument("--model-results", help="folder of the view sessions, if not --results")
    parser.add_argument("--blocks", nargs="+", default=BLOCKS)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--margin", type=float, default=7.0, help="largest pessimism that passes, ps")
    parser.add_argument("--count", type=int, default=4, help="largest differences listed a case")
    parser.add_argument("--make-fault", nargs=3, metavar=("PIN", "VIEW", "COPY"))
    args = parser.parse_args()
    if args.make_fault:
        make_fault(*args.make_fault)
        return
    model_results = args.model_results or args.results

    items = []
    notes = []
    lines = []
    summary = []
    for block in args.blocks:
        for corner in args.corners:
            try:
                flat = read_ports(os.path.join(args.results, f"{block}.flat.{corner}", "ports.tsv"))
                model = read_ports(os.path.join(model_results, f"{block}.model.{corner}", "ports.tsv"))
            except (OSError, ValueError) as error:
                items.append((False, f"{block} {corner}: a session did not run or wrote a bad line ({error})"))
                continue
            missing = sorted(set(flat) ^ set(model))
            items.append((not missing and len(flat) > 0,
                          f"{block} {corner}: {len(flat)} pins flat, {len(model)} by the view, "
                          f"{len(missing)} on one side only {missing[:3]}"))
            for index, check in CHECKS:
                for direction in ("input", "output", "through"):
                    rows = []
                    one_sided = []

                    unmeasured = 0
                    for pin in sorted(set(flat) & set(model)):
                        if flat[pin][0] != direction:
                            continue
                        both = (flat[pin][index], model[pin][index])
                        if both == ("none", "none"):
                            unmeasured += 1
                            continue
                        if both[1] == "none":
                            one_sided.append(pin)
                            continue
                        if both[0] == "none":
                            unmeasured += 1
                            notes.append(f"{block} {corner} {check}: {pin} has an arc in the view and no path flat")
                            continue
                        flat_slack, model_slack = float(both[0]), float(both[1])
                        rows.append((flat_slack - model_slack, pin, flat_slack, model_slack))
                    if one_sided:
                        items.append((False, f"{block} {corner} {check} {direction}: no arc in the view for a flat path "
                                             f"at {len(one_sided)} pins ({', '.join(one_sided[:4])})"))
                    if not rows:
                        continue
                    low = min(rows)
                    high = max(rows)
                    optimistic = [row for row in rows if row[0] < -RESOLUTION]
                    over = [row for row in rows if row[0] > args.margin + RESOLUTION]
                    arc = ARCS[(direction, check)]
                    items.append((not optimistic and not over,
                                  f"{block} {corner} {arc}: {len(rows)} pins, {low[0]:+.2f} to {high[0]:+.2f} ps "
                                  f"({len(optimistic)} optimistic, {len(over)} over {args.margin} ps)"))
                    summary.append(f"  {block:11} {corner:6} {arc:22} {len(rows):5} {low[0]:+8.2f} {high[0]:+8.2f}"
                                   f"   {unmeasured}")
                    lines.append(f"{block} {corner} {arc}, {len(rows)} pins:")
                    lines.append(f"  {'pin':32} {'flat':>9} {'view':>9} {'flat-view':>10}")
                    listed = sorted(rows)[:args.count] + sorted(rows)[-args.count:]
                    for difference, pin, flat_slack, model_slack in sorted(set(listed)):
                        lines.append(f"  {pin:32} {flat_slack:9.2f} {model_slack:9.2f} {difference:+10.2f}")
                    lines.append("")

    print("Slack at the boundary pins, ps: flat timing against each level's Liberty view")
    print(f"Flat less view; negative is optimistic. Margin {args.margin} ps.")
    print()
    print(f"  {'level':11} {'corner':6} {'arc':22} {'pins':>5} {'least':>8} {'most':>8}   no path")
    print("\n".join(summary))
    print()
    print("\n".join(lines))
    for text in notes:
        print("note: " + text)
    for passed, text in items:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in items if not passed)
    print(f"{len(items) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
