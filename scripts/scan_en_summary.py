#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_en_summary.py : items and tables of the scan_en timing
# ---------------------------------------------------------------------------

import os
import sys

out, levels, corners, seconds = sys.argv[1], sys.argv[2].split(), sys.argv[3].split(), sys.argv[4]
expected = [float(value) for value in sys.argv[5].split()]
sides = ["shift", "capture"]

# Fields of each kind of line in a session's result.tsv
FIELDS = {"check": 10, "coverage": 4, "mux": 5, "sync": 4, "periods": 4}

against = {
    ("shift", "rise"): "first shift edge",
    ("shift", "fall"): "last shift edge",
    ("tx", "fall"): "first tx_clk pulse",
    ("tx", "rise"): "last tx_clk pulse",
    ("orx", "fall"): "first orx_clk pulse",
    ("orx", "rise"): "last orx_clk pulse",
    ("hclk", "fall"): "first scan_clk capture",
    ("hclk", "rise"): "last scan_clk capture",
}
mux_checks = {
    ("rise", "setup"): "mux on scan_clk before the first shift edge",
    ("fall", "hold"): "mux off scan_clk after its last fall",
    ("rise", "hold"): "mux back on scan_clk after the last pulse",
}


def read_session(level, side, corner):
    folder = os.path.join(out, "sessions", f"{level}_{side}_{corner}")
    try:
        status = open(os.path.join(folder, "status")).read().strip()
        lines = open(os.path.join(folder, "result.tsv")).read().splitlines()
    except OSError:
        return None, folder
    if status != "0" or not lines or lines[-1] != "end":
        return None, folder
    return [line.split("\t") for line in lines[:-1]], folder


def unreadable(row):
    """Why a line of result.tsv cannot be read, or None."""
    if row[0] not in FIELDS:
        return "unknown kind"
    if len(row) != FIELDS[row[0]]:
        return f"{len(row)} fields, not {FIELDS[row[0]]}"
    if row[0] == "check":
        numbers = row[5:8] + ([] if row[8] == "none" else [row[8]])
    else:
        numbers = {"coverage": row[2:4], "mux": row[4:5], "sync": row[3:4], "periods": row[1:4]}[row[0]]
    try:
        [float(value) for value in numbers]
    except ValueError:
        return "a figure that is no number"
    return None


items = []
checks = []
figures = []
periods = set()
for level in levels:
    for side in sides:
        for corner in corners:
            rows, folder = read_session(level, side, corner)
            name = f"{level} {side} {corner}"
            if rows is None:
                items.append((False, f"{name}: did not run, see {folder}/sta.log"))
                continue
            faults = [(number, unreadable(row)) for number, row in enumerate(rows, 1) if unreadable(row)]
            if faults:
                number, reason = faults[0]
                items.append((False, f"{name}: line {number} of {folder}/result.tsv unreadable ({reason}), "
                                     f"{len(faults)} unreadable in all"))
                continue
            kinds = [row[0] for row in rows]
            want_mux = 6 if level != "dpd_branch" and side == "capture" else 0
            if ("check" not in kinds or "coverage" not in kinds or kinds.count("mux") != want_mux
                    or kinds.count("periods") != 1):
                items.append((False, f"{name}: report incomplete, see {folder}/result.tsv"))
                continue
            used = [float(value) for row in rows if row[0] == "periods" for value in row[1:]]
            periods.add(tuple(used))
            if len(expected) != 3 or any(abs(a - b) > 0.01 for a, b in zip(used, expected)):
                items.append((False, f"{name}: timed with tx_clk {used[0]:.2f}, orx_clk {used[1]:.2f} and a gap "
                                     f"of {used[2]:.2f} ps, not the grade's {', '.join(sys.argv[5].split())} ps"))
            for row in rows:
                if row[0] == "check":
                    _, scan_pass, transition, kind, group, count, timed, failing, worst, endpoint = row
                    count, timed, failing = int(count), int(timed), int(failing)
                    passed = count > 0 and timed == count and failing == 0 and worst != "none"
                    value = None if worst == "none" else float(worst)
                    checks.append((level, corner, transition, kind, scan_pass, group, value, failing, timed, count, endpoint))
                    text = (f"{name} {transition} {kind} against the {against[(scan_pass, transition)]}, {group}: "
                            f"worst {worst} ps, {failing} failing, {timed} of {count} SE pins timed")
                    if group == "branch_pins":
                        text = (f"{name} {transition} {kind} at the branch pins against the "
                                f"{against[(scan_pass, transition)]}: worst {worst} ps, {failing} failing")
                    items.append((passed, text))
                elif row[0] == "coverage":
                    _, _, total, uncovered = row
                    items.append((int(uncovered) == 0 and int(total) > 0,
                                  f"{name}: {total} SE pins, {uncovered} on no tree"))
                elif row[0] == "mux":
                    _, controller, transition, kind, slack = row
                    checks.append((level, corner, transition, kind, "mux", f"u_occ_{controller}", float(slack), 0, 1, 1, ""))
                    items.append((float(slack) >= 0,
                                  f"{name} u_occ_{controller} {mux_checks[(transition, kind)]}: {slack} ps"))
                elif row[0] == "sync":
                    figures.append((level, corner, row[1], row[2], row[3]))

# ===========================================================================
# Tables
# ===========================================================================

def worst_table(title, keep):
    table = [title, ""]
    table.append(f"{'level':11} {'corner':6} {'rise setup':>11} {'rise hold':>10} {'fall setup':>11} {'fall hold':>10}")
    for level in levels:
        for corner in corners:
            row = [f"{level:11} {corner:6}"]
            for transition, kind in (("rise", "setup"), ("rise", "hold"), ("fall", "setup"), ("fall", "hold")):
                values = [c[6] for c in checks if c[0] == level and c[1] == corner and c[2] == transition
                          and c[3] == kind and c[6] is not None and keep(c)]
                width = 11 if kind == "setup" else 10
                row.append(f"{min(values):{width}.1f}" if values else f"{'--':>{width}}")
            table.append(" ".join(row))
    return table


report = []
for used in sorted(periods):
    report.append(f"Periods: tx_clk {used[0]:.2f} ps, orx_clk {used[1]:.2f} ps; scan_clk held low for "
                  f"{used[2]:.2f} ps after a scan_en change")
sources = os.path.join(out, "sources.txt")
if os.path.exists(sources):
    report += [line.rstrip("\n") for line in open(sources)]
report.append("")
report += worst_table("scan_en at the SE pins and branch pins, worst slack in ps", lambda c: c[4] != "mux")
report += [""] + worst_table("Controllers' muxes, worst slack in ps", lambda c: c[4] == "mux")

report += ["", "By tree, ps (failing of timed)", ""]
report.append(f"{'level':11} {'corner':6} {'check':11} {'against':24} {'tree':14} {'worst':>8} {'failing':>14}")
for level, corner, transition, kind, scan_pass, group, value, failing, timed, count, endpoint in checks:
    if scan_pass == "mux":
        continue
    shown = "--" if value is None else f"{value:.1f}"
    report.append(f"{level:11} {corner:6} {transition + ' ' + kind:11} {against[(scan_pass, transition)]:24} "
                  f"{group:14} {shown:>8} {f'{failing} of {timed}':>14}  {endpoint}")

report += ["", "Controllers' synchronizers and muxes, ps", ""]
for level, corner, controller, key, value in figures:
    report.append(f"{level:11} {corner:6} u_occ_{controller:4} {key:18} {float(value):9.1f}")

report.append("")
report += [("PASS " if passed else "FAIL ") + text for passed, text in items]
failed = sum(1 for passed, _ in items if not passed)
report.append(f"runtime {seconds} s, report in {out}/report.txt")
report.append(f"{len(items) - failed} passed, {failed} failed")

with open(os.path.join(out, "report.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(1 if failed else 0)
