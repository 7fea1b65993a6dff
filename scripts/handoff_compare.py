#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_compare.py : resolved SDC timing against sign-off's figures
# ---------------------------------------------------------------------------
"""Worst setup and hold of each mode and corner, timed from the resolved
SDC, against the figures of the sign-off run of the same layout."""

import argparse
import hashlib
import json
import os
import re
import sys

import spare_list

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
FLAVOURS = ("LVT", "RVT", "SLVT")
PHYSICAL = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_body(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def read_tsv(path):
    found = {}
    for line in open(path).read().splitlines():
        words = line.split("\t")
        if words[0] == "check_setup":
            found.setdefault("check_setup", []).append((words[1], int(words[2]), words[3:]))
        elif words[0] == "period":
            found.setdefault("period", {})[words[1]] = float(words[2])
        elif words[0] == "cells":
            found["cells"] = (words[1].split(), dict(zip(FLAVOURS, map(int, words[2:]))))
        elif words[0] == "unlinked":
            found["unlinked"] = words[1:]
        else:
            found[words[0]] = words[1]
    return found


def allowed_inputs(handoff):
    """Inputs that may lack an input delay: those bounded by set_max_delay
    -from, and clock ports of another mode."""
    bounded, clocks = set(), set()
    folder = os.path.join(handoff, "constraints")
    for name in sorted(os.listdir(folder)):
        text = open(os.path.join(folder, name)).read()
        text = text.replace("\\\n", " ")
        for line in text.splitlines():
            if line.startswith("set_max_delay") and "-from" in line:
                start = line.split("-from", 1)[1].split(" -to ")[0]
                bounded.update(re.findall(r"get_ports \{([^}]+)\}", start))
            elif line.startswith("create_clock"):
                clocks.update(re.findall(r"get_ports \{([^}]+)\}", line))
    return bounded, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--signoff", required=True, help="sign-off output of bayamo_dpd")
    parser.add_argument("--branch-signoff", help="sign-off output of dpd_branch (default beside --signoff)")
    parser.add_argument("--levels", nargs=2, metavar=("TOP", "BRANCH"), default=("build/bayamo_dpd", "build/dpd_branch"),
                        help="build folders of the levels, as sign-off names its inputs")
    parser.add_argument("--results", help="folder of the MODE_CORNER sessions (default HANDOFF/work/timing)")
    parser.add_argument("--case", action="append", help="MODE_CORNER to compare (default all nine)")
    parser.add_argument("--bound", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--spares", required=True, help="the top's spare list, whose flops are unclocked")
    args = parser.parse_args()

    results = args.results or os.path.join(args.handoff, "work", "timing")
    cases = args.case or [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    report = json.load(open(os.path.join(args.signoff, "report.json")))
    figures = report["figures"]
    bounded, clocks = allowed_inputs(args.handoff)
    items = []
    try:
        spares = spare_list.read(args.spares)
    except (OSError, ValueError) as error:
        spares = {}
        items.append((False, f"spare list: {error}"))

    branch_signoff = args.branch_signoff or os.path.join(os.path.dirname(os.path.abspath(args.signoff)), "dpd_branch")
    try:
        branch_report = json.load(open(os.path.join(branch_signoff, "report.json")))
    except (OSError, ValueError) as error:
        branch_report = {"inputs": {}, "figures": {}}
        items.append((False, f"branch sign-off: {error}"))

    # The sign-off runs must be of the layouts and branch views handed off
    top_folder, branch_folder = (os.path.normpath(folder) for folder in args.levels)
    handed = [(report, f"{top_folder}/final.def", os.path.join(args.handoff, "work", "in", "bayamo_dpd.def")),
              (branch_report, f"{branch_folder}/final.def", os.path.join(args.handoff, "work", "in", "dpd_branch.def")),
              (report, f"{branch_folder}/dpd_branch.lef", os.path.join(args.handoff, "work", "in", "dpd_branch.lef"))]
    handed += [(report, f"{branch_folder}/dpd_branch_{corner}.lib", os.path.join(args.handoff, f"dpd_branch_{corner}.lib"))
               for corner in CORNERS]
    for source, key, ours in handed:
        try:
            same = source["inputs"].get(key) == sha256(ours)
        except OSError:
            items.append((False, f"inputs: {ours} is missing"))
            continue
        items.append((same, f"inputs: {key} {'is' if same else 'is not'} the one that sign-off read"))

    # Each SPEF against sign-off's of the same level and corner, its date aside
    if not args.case:
        for level, folder in (("bayamo_dpd", os.path.abspath(args.signoff)), ("dpd_branch", branch_signoff)):
            for corner in CORNERS:
                ours = os.path.join(args.handoff, "spef", f"{level}_{corner}.spef")
                theirs = os.path.join(folder, "parasitics", f"{corner}.spef")
                try:
                    same = spef_body(ours) == spef_body(theirs)
                except OSError as error:
                    items.append((False, f"spef {level} {corner}: {error.filename} is missing"))
                    continue
                items.append((same, f"spef {level} {corner}: {'the same as' if same else 'differs from'} "
                                    f"sign-off's, the date aside"))

    rows = []
    for case in cases:
        mode, corner = case.split("_")
        folder = os.path.join(results, case)
        try:
            reader = read_tsv(os.path.join(folder, "reader.tsv"))
        except OSError:
            items.append((False, f"{case}: the resolved SDC was not timed, see {folder}/reader.log"))
            continue
        try:
            writer = read_tsv(os.path.join(folder, "writer.tsv"))
        except OSError:
            writer = {}
        row = [mode, corner]
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                items.append((False, f"{case} {check}: sign-off gives no {key}"))
                row += ["--"] * 4
                continue
            signed = figures[key]
            signed = (signed["value"] if isinstance(signed, dict) else signed) * 1000.0
            resolved = float(reader[check])
            difference = round(resolved - signed, 3) + 0.0
            row += [f"{signed:.1f}", f"{resolved:.1f}", f"{difference:+.2f}", writer.get(check, "--")]
            items.append((abs(difference) <= args.bound,
                          f"{case} {check}: {resolved:.3f} ps against sign-off's {signed:.3f} ps "
                          f"(bound {args.bound} ps)"))
        rows.append(row)

        for what in ("unmatched", "unannotated", "partial"):
            count = int(reader.get(what, -1))
            items.append((count == 0, f"{case} {what}: {count}"))

        # The periods timed are sign-off's, so the session read the grade's
        for clock in ("tx_clk", "orx_clk"):
            key = f"period_{clock}_ns"
            signed = figures.get(key)
            signed = (signed["value"] if isinstance(signed, dict) else signed) if signed is not None else None
            timed = reader.get("period", {}).get(clock)
            same = signed is not None and timed is not None and abs(timed - signed * 1000.0) < 0.0005
            items.append((same, f"{case} period {clock}: {timed} ps timed, sign-off's {key} {signed}"))

        # The flavours read are exactly those of the netlist's cells, and
        # only physical cells are left as black boxes
        if "cells" in reader and "unlinked" in reader:
            read, counts = reader["cells"]
            used = [flavour for flavour in FLAVOURS if counts[flavour]]
            logic = [name for name in reader["unlinked"] if not PHYSICAL.match(name)]
            text = ", ".join(f"{counts[flavour]} {flavour}" for flavour in FLAVOURS)
            items.append((set(used) == set(read) and not logic,
                          f"{case} cells: {text} linked, libraries read {' '.join(read)}, "
                          f"{len(reader['unlinked'])} black boxes of which {len(logic)} not physical {logic[:4]}"))
        else:
            items.append((False, f"{case} cells: the session gave no count by flavour"))
        for what, count, names in reader.get("check_setup", []):
            if what.startswith("input ports missing set_input_delay"):
                loose = [name for name in names if name not in bounded and name not in clocks]
                items.append((not loose, f"{case} check_setup: {count} {what}, "
                                         f"{len(loose)} neither bounded nor a clock of another mode {loose[:4]}"))
            elif what.startswith(("unclocked register", "unconstrained endpoint")):
                # The spare flops are tied off and clocked by nothing
                loose = [name for name in names if name.replace("\\", "").rsplit("/", 1)[0] not in spares]
                items.append((not loose and len(names) == count,
                              f"{case} check_setup: {count} {what}, {len(loose)} not of a listed spare "
                              f"{loose[:4]}"))
            else:
                items.append((False, f"{case} check_setup: {count} {what} {names[:4]}"))

    print("Worst slack in ps, sign-off against the resolved SDC in a fresh session")
    print("(replica: the writer's own session with the reference registers)")
    print()
    print(f"{'mode':8} {'corner':6} {'setup':>8} {'resolved':>9} {'diff':>7} {'replica':>9} "
          f"{'hold':>8} {'resolved':>9} {'diff':>7} {'replica':>9}")
    for row in rows:
        mode, corner, *values = row
        print(f"{mode:8} {corner:6} {values[0]:>8} {values[1]:>9} {values[2]:>7} {values[3]:>9} "
              f"{values[4]:>8} {values[5]:>9} {values[6]:>7} {values[7]:>9}")
    print()
    for passed, text in items:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in items if not passed)
    print(f"{len(items) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
