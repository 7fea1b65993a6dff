#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cost_table.py : what the 1228.8 MHz grade costs, against the base grade
# ---------------------------------------------------------------------------
"""One reStructuredText table per level comparing the base grade with the
1228.8 MHz grade, each figure taken from a named sign-off run's folder and
its level's layout folder: worst setup (SS) and hold (FF) by clock and mode
(the run's timer tables, through slack_by_clock.py), cells and area, Vt
shares (vt_share.rpt), hold and clock buffers (the final DEF), insertion and
skew by mode at SS (clocks.rpt), power at the workload at SS, IR drop, wire
length and spares. A missing input fails the script; no figure is guessed."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def need(path):
    if not os.path.exists(path):
        sys.exit(f"cost_table: {path} is missing")
    return path


def by_clock(run):
    text = subprocess.run([sys.executable, os.path.join(HERE, "slack_by_clock.py"), "--run", run],
                          check=True, capture_output=True, text=True).stdout
    table = {}
    for line in text.splitlines():
        if line.startswith("#") or line.startswith("mode\t"):
            continue
        mode, corner, clock, setup, hold = line.split("\t")
        table[(mode, corner, clock)] = (setup, hold)
    return table


def vt_shares(path):
    shares = {}
    for line in open(need(path)):
        match = re.match(r"^(SLVT|LVT|RVT)\s+(\d+)\s+([\d.]+)%", line)
        if match:
            shares[match.group(1)] = f"{match.group(3)}%"
    if len(shares) == 0:
        sys.exit(f"cost_table: {path} gives no Vt share")
    return shares


def clock_rows(path):
    rows = {}
    for line in open(need(path)):
        fields = line.split()
        if len(fields) == 9 and fields[0] in ("func", "shift", "capture") and fields[1] == "SS":
            rows[(fields[0], fields[2])] = (fields[4], fields[5])
    if not rows:
        sys.exit(f"cost_table: {path} gives no clock rows")
    return rows


def def_counts(path):
    hold = clock = spares = 0
    on = False
    for line in open(need(path)):
        if line.startswith("COMPONENTS"):
            on = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if on and line.lstrip().startswith("- "):
            name = line.split()[1]
            if name.startswith("hold"):
                hold += 1
            elif name.startswith(("clkbuf", "clkload", "clknet")):
                clock += 1
            elif name.startswith("spare_"):
                spares += 1
    return hold, clock, spares


def level_figures(run, results):
    report = json.load(open(need(os.path.join(run, "report.json"))))
    figures = report["figures"]
    hold, clock, spares = def_counts(os.path.join(results, "final.def"))
    return {
        "figures": figures,
        "slack": by_clock(run),
        "vt": vt_shares(os.path.join(results, "vt_share.rpt")),
        "clocks": clock_rows(os.path.join(results, "clocks.rpt")),
        "hold": hold, "clock": clock, "spares": spares,
        "verdict": report["verdict"],
    }


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--base-run", required=True)
    parser.add_argument("--base-results", required=True)
    parser.add_argument("--base-name", required=True)
    parser.add_argument("--grade-run", required=True)
    parser.add_argument("--grade-results", required=True)
    parser.add_argument("--grade-name", required=True)
    args = parser.parse_args()
    base = level_figures(args.base_run, args.base_results)
    grade = level_figures(args.grade_run, args.grade_results)
    rows = [["Figure", f"Base grade ({args.base_name})", f"1228.8 MHz grade ({args.grade_name})"]]

    clocks = sorted({key[2] for key in list(base["slack"]) + list(grade["slack"])
                     if key[2] not in ("ports", "macros and latches")})
    for mode in ("func", "shift", "capture"):
        for clock in clocks:
            b_setup = base["slack"].get((mode, "SS", clock), ("-", "-"))[0]
            g_setup = grade["slack"].get((mode, "SS", clock), ("-", "-"))[0]
            b_hold = base["slack"].get((mode, "FF", clock), ("-", "-"))[1]
            g_hold = grade["slack"].get((mode, "FF", clock), ("-", "-"))[1]
            if (b_setup, g_setup, b_hold, g_hold) == ("-", "-", "-", "-"):
                continue
            rows.append([f"{mode} {clock}: setup SS / hold FF, ps", f"{b_setup} / {b_hold}", f"{g_setup} / {g_hold}"])
    for key, label, fmt in [("placed_cells", "placed cells", "{:,.0f}"), ("cell_area_um2", "cell area, um2", "{:,.1f}"),
                            ("synth_cells", "synthesized cells", "{:,.0f}")]:
        rows.append([label, fmt.format(base["figures"][key]), fmt.format(grade["figures"][key])])
    for vt in ("LVT", "RVT", "SLVT"):
        rows.append([f"{vt} share of logic cells", base["vt"].get(vt, "0%"), grade["vt"].get(vt, "0%")])
    rows.append(["hold buffers (hold*)", f"{base['hold']:,}", f"{grade['hold']:,}"])
    rows.append(["clock tree buffers (clkbuf*, clkload*)", f"{base['clock']:,}", f"{grade['clock']:,}"])
    for mode in ("func", "shift", "capture"):
        for clock in sorted({key[1] for key in list(base["clocks"]) + list(grade["clocks"]) if key[0] == mode}):
            b = base["clocks"].get((mode, clock))
            g = grade["clocks"].get((mode, clock))
            if b is None and g is None:
                continue
            fmt = lambda v: "-" if v is None else f"{v[0]} / {v[1]}"
            rows.append([f"{mode} {clock}: insertion / skew SS, ps", fmt(b), fmt(g)])
    for figures_key, label in [("power_mw", "power at the workload, SS, mW"), ("leakage_power_mw", "leakage, SS, mW"),
                               ("macro_power_mw", "memories, mW")]:
        rows.append([label, f"{base['figures'][figures_key]:.2f}", f"{grade['figures'][figures_key]:.2f}"])
    dynamic = lambda f: f["power_mw"] - f["leakage_power_mw"]
    rows.append(["dynamic power, SS, mW", f"{dynamic(base['figures']):.2f}", f"{dynamic(grade['figures']):.2f}"])
    rows.append(["static IR drop, %", f"{base['figures']['ir_drop_pct']:.2f}", f"{grade['figures']['ir_drop_pct']:.2f}"])
    rows.append(["wire length, um", f"{base['figures']['wire_length_um']:,.0f}", f"{grade['figures']['wire_length_um']:,.0f}"])
    rows.append(["spare cells", f"{base['spares']:,}", f"{grade['spares']:,}"])
    rows.append(["sign-off verdict", base["verdict"], grade["verdict"]])
    print(f".. Generated by scripts/cost_table.py for {args.level}; do not edit.\n")
    print(table(rows))


if __name__ == "__main__":
    main()
