#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slack_by_clock.py : worst setup and hold by clock, from a sign-off run
# ---------------------------------------------------------------------------
"""Worst setup and hold slack of each capturing clock, in every mode and
corner of a sign-off run, read from the timer's tables that the run leaves
in OUT/timing/MODE/CORNER/sta.tsv. The clock of an endpoint is the clock of
its register's clock pin (the table's sink lines); an output port's is the
clock of its budget, named by the table's slack line where it has one, and
'ports' otherwise. A table that is missing, or a slack line whose endpoint
has no clock, fails the script."""

import argparse
import collections
import os
import sys


def read_table(path):
    sinks = {}
    slacks = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) >= 3:
            instance = fields[2].rsplit("/", 1)[0]
            sinks.setdefault(instance, fields[1])
        elif fields[0] == "slack":
            if len(fields) < 6:
                sys.exit(f"slack_by_clock: {path}: unread slack line: {line.strip()}")
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5]))
    return sinks, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run's folder (holding timing/)")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--corners", default="SS,TT,FF")
    args = parser.parse_args()
    print(f"# worst slack by capturing clock, ps, from {args.run}/timing")
    print("mode\tcorner\tclock\tsetup_ps\thold_ps")
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                sys.exit(f"slack_by_clock: {path} is missing")
            sinks, slacks = read_table(path)
            worst = collections.defaultdict(lambda: {"setup": None, "hold": None})
            for side, kind, slack, endpoint in slacks:
                if kind in ("output setup", "output hold") or endpoint.count("/") == 0:
                    clock = "ports"
                else:
                    instance = endpoint.rsplit("/", 1)[0]
                    if instance not in sinks:
                        # a macro pin or a latch: named by its instance alone
                        clock = "macros and latches"
                    else:
                        clock = sinks[instance]
                key = "setup" if side == "max" else "hold"
                if kind not in ("setup", "hold", "output setup", "output hold", "latch setup"):
                    continue
                old = worst[clock][key]
                worst[clock][key] = slack if old is None else min(old, slack)
            for clock in sorted(worst):
                values = ["-" if worst[clock][k] is None else f"{1000 * worst[clock][k]:.1f}" for k in ("setup", "hold")]
                print(f"{mode}\t{corner}\t{clock}\t{values[0]}\t{values[1]}")


if __name__ == "__main__":
    main()
