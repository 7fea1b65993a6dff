#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_drop_sum.py : IR drop of the branch and the top added by rail
# ---------------------------------------------------------------------------
"""IR drop of the hardened branch and of the top that feeds it, added for
each rail, from the two levels' sign-off reports."""

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAIL_TEXT = re.compile(r"^([0-9.]+) % \(at most ")


def rails(report):
    """Worst drop of each rail in percent, from the items of check ir."""
    found = {}
    for item in report["checks"]["ir"]["items"]:
        rail = re.match(r"^drop/(\S+)$", item["name"])
        if not rail:
            continue
        value = RAIL_TEXT.match(item["text"])
        if not value:
            raise ValueError(f"item {item['name']}: no drop in '{item['text']}'")
        found[rail.group(1)] = float(value.group(1))
    if not found:
        raise ValueError("no drop/RAIL item in check ir")

    # The items round to five digits, the figure is the worst rail in full
    figure = report["figures"]["ir_drop_pct"]
    if abs(max(found.values()) - figure) > 1e-3:
        raise ValueError(f"worst rail {max(found.values())} % differs from figure ir_drop_pct {figure} %")
    return found


def read(path):
    with open(path) as handle:
        return json.load(handle)


def make_fault(source, target, points):
    """A copy of a report with every rail's drop, and the figure, raised."""
    report = read(source)
    for item in report["checks"]["ir"]["items"]:
        if item["name"].startswith("drop/"):
            value = RAIL_TEXT.match(item["text"])
            item["text"] = f"{float(value.group(1)) + points:.5g}{item['text'][value.end(1):]}"
    report["figures"]["ir_drop_pct"] += points
    with open(target, "w") as handle:
        json.dump(report, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--branch", help="the branch's report.json")
    parser.add_argument("--top", help="the top's report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="bar on each rail's sum, percent")
    parser.add_argument("--make-fault", nargs=2, metavar=("REPORT", "COPY"),
                        help="write a copy of a report with every drop 2.5 points higher, and stop")
    args = parser.parse_args()
    if args.make_fault:
        make_fault(*args.make_fault, 2.5)
        return
    if not args.branch or not args.top:
        parser.error("--branch and --top are needed")

    failures = []
    try:
        branch_report, top_report = read(args.branch), read(args.top)
        branch, top = rails(branch_report), rails(top_report)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL the reports cannot be read: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    # The top must have been signed off on the branch whose report is read
    shared = [path for path in top_report.get("inputs", {})
              if path in branch_report.get("inputs", {}) and path.endswith("final.gds")]
    for path in shared:
        if top_report["inputs"][path] != branch_report["inputs"][path]:
            failures.append(f"the top was signed off on another {path} than the branch's report")
    if not shared:
        failures.append("the top's report names no final.gds of the branch's report")

    print(f"IR drop by rail, percent of the supply: {branch_report['name']} and {top_report['name']}")
    print()
    print(f"{'rail':5} {'branch':>8} {'top':>8} {'sum':>8} {'limit':>6}  verdict")
    passed = 0
    for rail in sorted(set(branch) | set(top)):
        if rail not in branch or rail not in top:
            failures.append(f"{rail}: in one level's report only")
            continue
        total = branch[rail] + top[rail]
        verdict = "pass" if total <= args.limit else "FAIL"
        print(f"{rail:5} {branch[rail]:8.4f} {top[rail]:8.4f} {total:8.4f} {args.limit:6.2f}  {verdict}")
        if total > args.limit:
            failures.append(f"{rail}: {branch[rail]:.4f} % in the branch and {top[rail]:.4f} % at the top, "
                            f"{total:.4f} % in all, over {args.limit:.2f} %")
        else:
            passed += 1
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
