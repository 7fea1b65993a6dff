#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_splice.py : routed nets spliced into a layout's DEF
# ---------------------------------------------------------------------------
"""Replaces the named nets of a DEF by their entries in another DEF."""

import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"def_splice: {path} has no NETS section")
    return match


def entries(body):
    """The NETS entries in order, as (name, text), each ending on ' ;'."""
    found = []
    current = None
    for line in body.splitlines(keepends=True):
        if current is None:
            head = re.match(r"^\s*- (\S+)", line)
            if not head:
                sys.exit(f"def_splice: unexpected line in NETS: {line.rstrip()}")
            current = [head.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            found.append(tuple(current))
            current = None
    if current is not None:
        sys.exit(f"def_splice: net {current[0]} does not end")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the layout's DEF")
    parser.add_argument("--routed", required=True, help="the DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    base = open(args.base).read()
    routed = open(args.routed).read()
    base_match = nets_section(base, args.base)
    base_entries = entries(base_match.group(1))
    routed_entries = dict(entries(nets_section(routed, args.routed).group(1)))

    wanted = set(names)
    missing = [name for name in names if name not in routed_entries]
    if missing:
        sys.exit(f"def_splice: {len(missing)} nets not in {args.routed}, such as {missing[0]}")
    present = {name for name, _ in base_entries}
    missing = [name for name in names if name not in present]
    if missing:
        sys.exit(f"def_splice: {len(missing)} nets not in {args.base}, such as {missing[0]}")
    for name in names:
        if "ROUTED" not in routed_entries[name]:
            sys.exit(f"def_splice: net {name} has no wiring in {args.routed}")

    body = "".join(routed_entries[name] if name in wanted else text for name, text in base_entries)
    out = base[:base_match.start(1)] + body + base[base_match.end(1):]
    open(args.out, "w").write(out)
    print(f"def_splice: {len(names)} nets spliced, {len(base_entries) - len(names)} kept as they were")


if __name__ == "__main__":
    main()
