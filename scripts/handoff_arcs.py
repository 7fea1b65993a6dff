#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_arcs.py : Liberty model's port arcs against flat timing
# ---------------------------------------------------------------------------
"""Slack of every budgeted port at zero budget, by the top's Liberty
model and by flat timing of both levels. A positive difference (flat
less model) means the model is pessimistic there."""

import argparse
import os
import sys

CORNERS = ("SS", "FF")


def read_ports(path):
    found = {}
    for line in open(path).read().splitlines():
        port, direction, clock, setup, hold = line.split("\t")
        found[port] = (direction, clock, float(setup), float(hold))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the LEVELS_CORNER sessions")
    parser.add_argument("--count", type=int, default=8, help="largest differences listed a corner and check")
    args = parser.parse_args()

    items = []
    lines = []
    for corner in CORNERS:
        try:
            flat = read_ports(os.path.join(args.results, f"flat_{corner}", "ports.tsv"))
            model = read_ports(os.path.join(args.results, f"model_{corner}", "ports.tsv"))
        except OSError as error:
            items.append((False, f"{corner}: a session did not run ({error.filename})"))
            continue
        missing = sorted(set(flat) ^ set(model))
        items.append((not missing, f"{corner}: {len(flat)} ports flat, {len(model)} by the model, "
                                   f"{len(missing)} on one side only {missing[:3]}"))
        for index, check in ((2, "setup"), (3, "hold")):
            for direction, arc in (("input", f"{check} arc"), ("output", "clock to output")):
                rows = []
                unmeasured = []
                for port in sorted(set(flat) & set(model)):
                    if flat[port][0] != direction:
                        continue
                    both = (flat[port][index], model[port][index])
                    if max(abs(value) for value in both) > 1e6:
                        unmeasured.append(port)
                        continue
                    rows.append((both[0] - both[1], port, flat[port][1], *both))
                if unmeasured:
                    lines.append(f"{corner} {check} {direction}: no path on one side for {len(unmeasured)} ports "
                                 f"({', '.join(unmeasured[:4])})")
                if not rows:
                    continue
                differences = [row[0] for row in rows]
                pessimistic = sum(1 for value in differences if value > 0)
                lines.append(f"{corner} {check} {direction}s ({arc}), {len(rows)} ports: difference "
                             f"{min(differences):+.1f} to {max(differences):+.1f} ps, mean "
                             f"{sum(differences) / len(rows):+.1f} ps, model pessimistic at {pessimistic}")
                lines.append(f"  {'port':26} {'clock':8} {'flat':>9} {'model':>9} {'flat-model':>11}")
                for difference, port, clock, flat_slack, model_slack in sorted(rows, key=lambda row: -abs(row[0]))[:args.count]:
                    lines.append(f"  {port:26} {clock:8} {flat_slack:9.1f} {model_slack:9.1f} {difference:+11.1f}")
                lines.append("")

    print("Port slack at zero budget, ps: flat timing of both levels against the top's Liberty model")
    print()
    print("\n".join(lines))
    for passed, text in items:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in items if not passed)
    print(f"{len(items) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
