#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_rename.py : a level's checked hand-off views under another cell name
# ---------------------------------------------------------------------------
"""Outline B's hand-off views are made and checked under the module's name,
bayamo_dpd, as outline A's are. The SoC's library holds both outlines, so
outline B's delivered views name the cell bayamo_dpd_b: in the LEF
abstract, the Liberty views, the netlist, the GDS, the parasitics and the
resolved constraints. 'write' copies the checked views with the cell and
its files renamed; 'check' proves that every delivered file is its checked
source with that name changed and nothing else: text files byte for byte
after the same substitution, the GDS by a layout comparison of the two top
cells. The branch's files are delivered unchanged."""

import argparse
import os
import re
import sys

# The places where each kind of file names the cell, as patterns on whole
# lines (OLD stands for the old name)
PATTERNS = {
    ".lef": [r"^MACRO OLD$", r"^  FOREIGN OLD ", r"^END OLD$"],
    ".lib": [r'^library \(OLD_(SS|TT|FF)\) \{$', r'^  cell \("OLD"\) \{$'],
    ".v": [r"^module OLD \("],
    ".sdc": [r"^current_design OLD$"],
    ".spef": [r'^\*DESIGN "OLD"$'],
}
# Every kind must be renamed at these many places at least
MINIMUM = {".lef": 3, ".lib": 2, ".v": 1, ".sdc": 1, ".spef": 1}


def delivered(src):
    """Relative paths of the delivered files: the top level of the folder,
    the parasitics and the constraints; the work and check folders are not
    delivered."""
    files = []
    for folder in ("", "spef", "constraints"):
        path = os.path.join(src, folder)
        for name in sorted(os.listdir(path)):
            if os.path.isfile(os.path.join(path, name)):
                files.append(os.path.join(folder, name) if folder else name)
    return files


def new_path(rel, old, new):
    folder, name = os.path.split(rel)
    if name.startswith(old + ".") or name.startswith(old + "_"):
        name = new + name[len(old):]
    return os.path.join(folder, name) if folder else name


def rename_text(text, suffix, old, new):
    """The text with the cell renamed at each pattern's place, and the count."""
    count = 0
    lines = text.split("\n")
    for index, line in enumerate(lines):
        for pattern in PATTERNS.get(suffix, []):
            regex = pattern.replace("OLD", re.escape(old))
            if re.match(regex, line):
                replaced = re.sub(r"(?<![\w])" + re.escape(old) + r"(?![\w])", new, line, count=1)
                if suffix == ".lib" and line.startswith("library"):
                    replaced = line.replace(f"({old}_", f"({new}_", 1)
                lines[index] = replaced
                count += 1
                break
    return "\n".join(lines), count


def rename_gds(source, target, old, new):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise ValueError(f"{source}: top cells {tops}, one named {old} expected")
    if layout.cell(new) is not None:
        raise ValueError(f"{source}: a cell named {new} is there already")
    layout.rename_cell(layout.cell(old).cell_index(), new)
    layout.write(target)


def compare_gds(source, target, old, new):
    """Failures of the delivered GDS against its source."""
    import klayout.db as db
    a, b = db.Layout(), db.Layout()
    a.read(source)
    b.read(target)
    failures = []
    tops = [cell.name for cell in b.top_cells()]
    if tops != [new]:
        failures.append(f"{target}: top cells {tops}, one named {new} expected")
        return failures
    if b.cell(old) is not None:
        failures.append(f"{target}: still holds a cell named {old}")
    names_a = sorted(cell.name for cell in a.each_cell() if cell.name != old)
    names_b = sorted(cell.name for cell in b.each_cell() if cell.name != new)
    if names_a != names_b:
        failures.append(f"{target}: its other cells differ from the source's")
    diff = db.LayoutDiff()
    if not diff.compare(a.cell(old), b.cell(new), db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping):
        failures.append(f"{target}: its layout differs from the source's")
    return failures


def write(args):
    os.makedirs(args.out, exist_ok=True)
    for rel in delivered(args.src):
        source = os.path.join(args.src, rel)
        target = os.path.join(args.out, new_path(rel, args.old, args.new))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        suffix = os.path.splitext(rel)[1]
        if suffix == ".gds":
            rename_gds(source, target, args.old, args.new)
        elif suffix in PATTERNS and os.path.basename(rel).startswith(args.old):
            text, count = rename_text(open(source).read(), suffix, args.old, args.new)
            if count < MINIMUM[suffix]:
                raise ValueError(f"{source}: the cell is named at {count} places, {MINIMUM[suffix]} expected")
            open(target, "w").write(text)
        else:
            open(target, "wb").write(open(source, "rb").read())
        print(f"{target}: from {source}")


def check(args):
    failures = []
    checked = 0
    expected = set()
    for rel in delivered(args.src):
        source = os.path.join(args.src, rel)
        target_rel = new_path(rel, args.old, args.new)
        expected.add(target_rel)
        target = os.path.join(args.out, target_rel)
        if not os.path.isfile(target):
            failures.append(f"{target_rel}: missing")
            continue
        suffix = os.path.splitext(rel)[1]
        if suffix == ".gds":
            failures += compare_gds(source, target, args.old, args.new)
        elif suffix in PATTERNS and os.path.basename(rel).startswith(args.old):
            text, count = rename_text(open(source).read(), suffix, args.old, args.new)
            given = open(target).read()
            if count < MINIMUM[suffix]:
                failures.append(f"{rel}: the cell is named at {count} places, {MINIMUM[suffix]} expected")
            if given != text:
                lines_a, lines_b = text.split("\n"), given.split("\n")
                first = next((i for i, (x, y) in enumerate(zip(lines_a, lines_b)) if x != y),
                             min(len(lines_a), len(lines_b)))
                failures.append(f"{target_rel}: differs from its source renamed, first at line {first + 1}")
        elif open(source, "rb").read() != open(target, "rb").read():
            failures.append(f"{target_rel}: differs from {rel}")
        checked += 1
    for rel in delivered(args.out):
        if rel not in expected:
            failures.append(f"{rel}: delivered, but no checked view stands behind it")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{checked} files checked against their sources, cell {args.old} renamed {args.new}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--src", required=True, help="the checked hand-off folder")
    parser.add_argument("--out", required=True, help="the delivered folder")
    parser.add_argument("--old", default="bayamo_dpd")
    parser.add_argument("--new", default="bayamo_dpd_b")
    args = parser.parse_args()
    if args.action == "write":
        write(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
