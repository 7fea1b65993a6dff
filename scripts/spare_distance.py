#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_distance.py : distance from every cell to each spare kind
# ---------------------------------------------------------------------------
"""For every placed standard cell of a level, the Manhattan distance from
its centre to the nearest spare of each kind; the largest over the kinds
must stay within the bar outside the allowed regions."""

import argparse
import math
import re
import sys

import numpy

import spare_list

COUNTED = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


# ===========================================================================
# Layout
# ===========================================================================

def read_lef_sizes(paths):
    """Size and class of every macro of the LEFs."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS ([^;]+);", match.group(2), re.M)
            if size and kind:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).strip())
    return macros


def read_placement(path, macros):
    """Die in um and the centre of every placed component: {name: (master, x, y)}."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed, unknown = {}, set()
    pattern = r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, section, re.M):
        if master not in macros:
            unknown.add(master)
            continue
        width, height, _ = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed[name.replace("\\", "")] = (master, int(x) / units + width / 2, int(y) / units + height / 2)
    return die, placed, unknown


def read_clocks(path):
    """Flops of a chain file by clock."""
    clocks = {}
    for line in open(path):
        cell = re.match(r"^ +\d+ +(\S+) +(SDFH\S*) +(\S+) +\d$", line)
        if cell:
            clocks.setdefault(cell.group(3), []).append(cell.group(1))
    return clocks


# ===========================================================================
# Distances
# ===========================================================================

def nearest(points, targets):
    """Manhattan distance from each point to the nearest target, and its index."""
    if not len(targets):
        return numpy.full(len(points), math.inf), numpy.zeros(len(points), dtype=int)
    distance = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        span = (numpy.abs(block[:, None, 0] - targets[None, :, 0]) +
                numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        which[start:start + 4096] = span.argmin(axis=1)
        distance[start:start + 4096] = span.min(axis=1)
    return distance, which


def to_all_kinds(points, where):
    """Largest over the kinds of the distance to the nearest spare of the kind,
    and the kind that sets it."""
    worst = numpy.zeros(len(points))
    kind_of = numpy.full(len(points), "", dtype=object)
    for kind in spare_list.KINDS:
        targets = numpy.array([point for (_, spare_kind), point in where.items() if spare_kind == kind]).reshape(-1, 2)
        distance, _ = nearest(points, targets)
        farther = distance > worst
        worst[farther] = distance[farther]
        kind_of[farther] = kind
    return worst, kind_of


def inside(region, x, y):
    x0, y0, x1, y1 = region
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--spares", required=True, help="the level's spare list")
    parser.add_argument("--lef", action="append", default=[], help="a LEF with the sizes of the DEF's masters")
    parser.add_argument("--bar", type=float, default=20.0, help="largest distance allowed, um")
    parser.add_argument("--allow", action="append", default=[], metavar="x0,y0,x1,y1:reason",
                        help="a region in um whose cells may lie beyond the bar")
    parser.add_argument("--chains", help="chain file, for each clock's distance to a spare flop")
    parser.add_argument("--tile", type=float, default=40.0, help="side of the summary's regions, um")
    args = parser.parse_args()
    items = []

    try:
        spares = spare_list.read(args.spares)
    except (OSError, ValueError) as error:
        print(f"FAIL spare list: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    macros = read_lef_sizes(args.lef)
    die, placed, unknown = read_placement(args.def_file, macros)
    items.append((not unknown, f"masters without a LEF size: {len(unknown)} {sorted(unknown)[:4]}"))

    allowed = []
    for entry in args.allow:
        box, _, reason = entry.partition(":")
        allowed.append(([float(value) for value in box.split(",")], reason or "no reason given"))

    # Spares where the layout has them, against their listed places
    where, misplaced = {}, []
    for name, spare in sorted(spares.items()):
        master, x, y = placed.get(name, ("", math.nan, math.nan))
        if master != spare["master"] or abs(x - spare["x"]) > 0.01 or abs(y - spare["y"]) > 0.01:
            misplaced.append(f"{name} {master or 'not placed'} ({x:.3f}, {y:.3f})")
        else:
            where[(name, spare["kind"])] = (x, y)
    items.append((not misplaced, f"spares placed as listed: {len(spares) - len(misplaced)} of {len(spares)} "
                                 f"{misplaced[:3]}"))
    kinds = {kind for _, kind in where}
    missing = [kind for kind in spare_list.KINDS if kind not in kinds]
    items.append((not missing, f"spare kinds placed: {len(kinds)} of {len(spare_list.KINDS)}, "
                               f"missing {missing}"))

    clusters = {}
    for (name, kind), point in where.items():
        clusters.setdefault(spares[name]["cluster"], []).append((name, kind, point))
    full = {cluster: members for cluster, members in clusters.items()
            if {kind for _, kind, _ in members} >= set(spare_list.KINDS)}

    # Every standard cell but the spares, taps and fill
    cells = sorted(name for name, (master, _, _) in placed.items()
                   if macros[master][2] in COUNTED and name not in spares)
    points = numpy.array([placed[name][1:] for name in cells]).reshape(-1, 2)
    worst, kind_of = to_all_kinds(points, where)

    print(f"spare_distance: {len(spares)} spares in {len(clusters)} clusters, {len(full)} holding every kind; "
          f"{len(cells)} cells measured")
    if not len(cells):
        items.append((False, "no standard cell to measure"))
    else:
        top = int(worst.argmax())
        print(f"largest distance {worst[top]:.2f} um, at {cells[top]} ({points[top][0]:.2f}, {points[top][1]:.2f}), "
              f"set by the nearest {kind_of[top]}; bar {args.bar:.1f} um")
    print()

    # Summary by region
    columns = max(1, math.ceil((die[2] - die[0]) / args.tile))
    rows = max(1, math.ceil((die[3] - die[1]) / args.tile))
    print(f"{'region':>8}  {'x um':>15}  {'y um':>15}  {'cells':>6}  {'largest':>8}  {'over':>5}")
    for row in range(rows):
        for column in range(columns):
            x0, y0 = die[0] + column * args.tile, die[1] + row * args.tile
            x1, y1 = min(x0 + args.tile, die[2]), min(y0 + args.tile, die[3])
            mask = ((points[:, 0] >= x0) & (points[:, 0] < x1 + (column == columns - 1)) &
                    (points[:, 1] >= y0) & (points[:, 1] < y1 + (row == rows - 1))) if len(cells) else []
            count = int(numpy.count_nonzero(mask))
            largest = f"{worst[mask].max():8.2f}" if count else f"{'--':>8}"
            over = int(numpy.count_nonzero(worst[mask] > args.bar)) if count else 0
            print(f"{f'{column},{row}':>8}  {x0:7.1f}-{x1:7.1f}  {y0:7.1f}-{y1:7.1f}  {count:6d}  {largest}  {over:5d}")
    print()

    # Cells over the bar, inside an allowed region or not
    over = [index for index in numpy.argsort(-worst) if worst[index] > args.bar]
    excused = {}
    failing = []
    for index in over:
        region = next((number for number, (box, _) in enumerate(allowed) if inside(box, *points[index])), None)
        if region is None:
            failing.append(index)
        else:
            excused.setdefault(region, []).append(index)
    print(f"cells over the bar: {len(over)}, {len(over) - len(failing)} of them in allowed regions")
    for index in failing[:30]:
        print(f"  {worst[index]:7.2f} um  ({points[index][0]:7.2f}, {points[index][1]:7.2f})  "
              f"set by {kind_of[index]:5}  {cells[index]}")
    if len(failing) > 30:
        print(f"  and {len(failing) - 30} more")
    items.append((not failing, f"cells beyond {args.bar:.1f} um of a spare of every kind, outside the allowed "
                               f"regions: {len(failing)}"))

    # Allowed regions, each cell with its distance to the nearest full cluster
    for number, (box, reason) in enumerate(allowed):
        members = excused.get(number, [])
        within = sum(1 for point in points if inside(box, *point))
        print()
        print(f"allowed region {number} ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}): {reason}; "
              f"{within} cells, {len(members)} over the bar")
        for index in members[:30]:
            best, best_cluster = math.inf, "none"
            for cluster, cluster_members in full.items():
                point = numpy.array([points[index]])
                distance = max(nearest(point, numpy.array([p for _, k, p in cluster_members if k == kind]))[0][0]
                               for kind in spare_list.KINDS)
                if distance < best:
                    best, best_cluster = distance, cluster
            print(f"  {worst[index]:7.2f} um  ({points[index][0]:7.2f}, {points[index][1]:7.2f})  "
                  f"full cluster {best_cluster} at {best:.2f} um  {cells[index]}")
        if len(members) > 30:
            print(f"  and {len(members) - 30} more")

    # Each clock's registers to the nearest spare flop
    if args.chains:
        flops = numpy.array([point for (_, kind), point in where.items() if kind == "DFF"]).reshape(-1, 2)
        print()
        print(f"{'clock':8}  {'flops':>6}  {'largest':>8}  register")
        for clock, registers in sorted(read_clocks(args.chains).items()):
            present = [name for name in registers if name in placed]
            if not present:
                print(f"{clock:8}  {0:6d}  {'--':>8}  none placed at this level")
                continue
            distance, _ = nearest(numpy.array([placed[name][1:] for name in present]), flops)
            far = int(distance.argmax())
            print(f"{clock:8}  {len(present):6d}  {distance[far]:8.2f}  {present[far]}")

    print()
    for passed, text in items:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in items if not passed)
    print(f"{len(items) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
