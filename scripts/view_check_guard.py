#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_check_guard.py : a view's copy with more on its setup and hold checks
# ---------------------------------------------------------------------------
"""Write a copy of a derated Liberty view with PS added to every value of
its setup and hold tables, and a line that says so. The source must carry
view_derate.py's line, so that a guard is never put on an underived view,
and must not carry this script's line already. With --ps 0 the copy is
the source, byte for byte."""

import argparse
import re
import sys

from view_derate import CHECK_TABLE, CHECK_TYPES, GROUP, changed, field

MARK = "/* hand-off check guard: view_check_guard.py"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ps", type=float, required=True, help="ps added to every setup and hold value")
    parser.add_argument("source", help="view written by the layout flow")
    parser.add_argument("target", help="copy to write")
    args = parser.parse_args()

    text = open(args.source).read()
    if "derated-by: view_derate.py" not in text:
        sys.exit(f"view_check_guard: {args.source} carries no derate line")
    if MARK in text:
        sys.exit(f"view_check_guard: {args.source} is guarded already")
    if args.ps < 0:
        sys.exit("view_check_guard: a guard takes nothing off")
    if args.ps == 0:
        open(args.target, "w").write(text)
        print(f"view_check_guard: {args.target}: copied unchanged")
        return

    checks = 0
    pieces = []
    position = 0
    for match in GROUP.finditer(text):
        if field(match.group(2), "timing_type") in CHECK_TYPES:
            body = changed(match.group(2), CHECK_TABLE, lambda value: value + args.ps)
            if body == match.group(2):
                sys.exit(f"view_check_guard: a check group of {args.source} has no table")
            pieces.append(text[position:match.start(2)])
            pieces.append(body)
            position = match.end(2)
            checks += 1
    pieces.append(text[position:])
    if checks == 0:
        sys.exit(f"view_check_guard: {args.source} has no setup or hold check")
    open(args.target, "w").write(f"{MARK}, {args.ps} ps on every setup and hold table */\n" + "".join(pieces))
    print(f"view_check_guard: {args.target}: {args.ps} ps on {checks} checks")


if __name__ == "__main__":
    main()
