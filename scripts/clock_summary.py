#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_summary.py : insertion, skew and port spread by clock and mode
# ---------------------------------------------------------------------------
"""Insertion delay, skew and port-register spread of each clock of a level."""

import argparse
import os
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
INSERTION_PS = 350.0
# The cap holds on the tx_clk and orx_clk trees in every mode, whichever
# clock they carry: their own, gated (*_occ), or scan_clk in shift
CAPPED_TREES = ("tx_clk", "orx_clk", "scan_clk_tx", "scan_clk_orx")
SKEW_PS = 80.0
SPREAD_PS = 25.0


def read_lines(path):
    sinks = []
    gates = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 5 and not words[2].startswith("gate"):
            pin, clock, kind, early, late = words
            sinks.append((pin, clock, kind, float(early), float(late)))
        elif len(words) == 6 and words[2] in ("gate_in", "gate_out"):
            pin, clock, kind, early, late, stage = words
            gates.append((pin, clock, kind, float(early), float(late), int(stage)))
        else:
            sys.exit(f"clock_summary: {path}:{number} is not a sink or gate line: {line.strip()}")
    return sinks, gates


def read_sinks(path):
    return read_lines(path)[0]


def gate_rows(gates):
    """Each gate's clock, stage, arrival at its clock pin and output, and its delay."""
    pins = {}
    for pin, clock, kind, early, late, stage in gates:
        name = pin.rsplit("/", 1)[0]
        pins.setdefault((name, clock), {})[kind] = (late, stage)
    rows = []
    for (name, clock), entry in sorted(pins.items()):
        if "gate_in" not in entry or "gate_out" not in entry:
            sys.exit(f"clock_summary: gate {name} lacks its clock pin or output on {clock}")
        (late_in, stage), (late_out, _) = entry["gate_in"], entry["gate_out"]
        rows.append((name, clock, stage, late_in, late_out, late_out - late_in))
    return rows


def block_trees(branch_results, corner):
    """Each clock port of the block: its registers' and port registers' arrivals."""
    trees = {}
    for pin, clock, kind, early, late in read_sinks(os.path.join(branch_results, f"clocks_func_{corner}.txt")):
        if kind == "block":
            continue
        tree = trees.setdefault(clock, {"early": [], "late": [], "mid": [], "port": []})
        tree["early"].append(early)
        tree["late"].append(late)
        tree["mid"].append((early + late) / 2)
        if kind == "port":
            tree["port"].append((early + late) / 2)
    return trees


def summarise(sinks, trees):
    clocks = {}
    for pin, clock, kind, early, late in sinks:
        entry = clocks.setdefault(clock, {"late": [], "mid": [], "reg": [], "port": [], "count": 0})
        mid = (early + late) / 2
        if kind.startswith("block"):
            tree = trees[pin.split("/")[-1]]
            entry["late"].append(late + max(tree["late"]))
            entry["mid"] += [mid + min(tree["mid"]), mid + max(tree["mid"])]
            entry["count"] += len(tree["mid"])
            if kind == "block_port":
                entry["port"] += [mid + value for value in (min(tree["port"]), max(tree["port"]))]
            continue
        entry["late"].append(late)
        entry["mid"].append(mid)
        entry["count"] += 1
        if kind in ("reg", "port"):
            entry["reg"].append(mid)
        if kind == "port":
            entry["port"].append(mid)
    rows = []
    for clock, entry in sorted(clocks.items()):
        mean = sum(entry["reg"]) / len(entry["reg"]) if entry["reg"] else float("nan")
        spread = max((abs(value - mean) for value in entry["port"]), default=0.0)
        rows.append((clock, entry["count"], max(entry["late"]), max(entry["mid"]) - min(entry["mid"]), mean, spread))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the level's build folder")
    parser.add_argument("--block", required=True)
    parser.add_argument("--branch-results", default="build/dpd_branch",
                        help="the hardened block's build folder, for its own trees")
    args = parser.parse_args()

    failures = 0
    all_gates = []
    print(f"{args.block}: clock arrivals from the ports, rising edge, ps")
    print("insertion is the latest arrival with the late derate; skew and spread take each sink's")
    print("midpoint of early and late; the mean is that of the level's own registers")
    print()
    print(f"{'mode':8} {'corner':6} {'clock':14} {'sinks':>6} {'insertion':>9} {'skew':>7} {'mean':>7} "
          f"{'spread':>7}  verdict")
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.results, f"clocks_{mode}_{corner}.txt")
            if not os.path.exists(path):
                print(f"FAIL {path} is missing")
                failures += 1
                continue
            trees = {}
            sinks, gates = read_lines(path)
            all_gates.append((mode, corner, gate_rows(gates)))
            if any(kind.startswith("block") for _, _, kind, _, _ in sinks):
                trees = block_trees(args.branch_results, corner)
            for clock, count, insertion, skew, mean, spread in summarise(sinks, trees):
                faults = []
                if clock.startswith(CAPPED_TREES) and insertion > INSERTION_PS:
                    faults.append("insertion")
                if skew > SKEW_PS:
                    faults.append("skew")
                if spread > SPREAD_PS:
                    faults.append("spread")
                failures += len(faults)
                verdict = "FAIL " + ",".join(faults) if faults else "pass"
                print(f"{mode:8} {corner:6} {clock:14} {count:6d} {insertion:9.1f} {skew:7.1f} {mean:7.1f} "
                      f"{spread:7.1f}  {verdict}")
    print()
    print("clock gates: cells between the root and the gate, late arrival at its clock pin and output, ps")
    print()
    print(f"{'mode':8} {'corner':6} {'gate':44} {'clock':14} {'stage':>5} {'clock pin':>9} {'output':>7} {'delay':>6}")
    for mode, corner, rows in all_gates:
        for name, clock, stage, late_in, late_out, delay in rows:
            print(f"{mode:8} {corner:6} {name:44} {clock:14} {stage:5d} {late_in:9.1f} {late_out:7.1f} {delay:6.1f}")
    print()
    print(f"limits: insertion {INSERTION_PS:.0f} (tx_clk and orx_clk trees, every mode), skew {SKEW_PS:.0f}, "
          f"port spread {SPREAD_PS:.0f}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
