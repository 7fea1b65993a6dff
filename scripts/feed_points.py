#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# feed_points.py : supply feed points where the chip's M8 rows cross M7
# ---------------------------------------------------------------------------
"""Feed points of the top's grid, as the [power] sources of its sign-off
configuration: one on every M7 strap of a net, at each M8 row of the chip.
With --check, the configuration's sources must equal them."""

import argparse
import re
import sys

ROW_PITCH = 20.0
ROW_FIRST = 10.0
STRAP_WIDTH = 0.544


def straps(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    height = int(re.search(r"^DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text, re.M).group(1)) / units
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    found = {}
    for entry in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in ("VDD", "VSS"):
            continue
        pattern = r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, entry):
            if int(width) / units == STRAP_WIDTH and x2 in ("*", x1):
                found.setdefault(name.group(1), set()).add((int(x1) / units, int(y1) / units, int(y2) / units))
    if set(found) != {"VDD", "VSS"}:
        raise ValueError(f"{def_path}: no M7 straps of {STRAP_WIDTH} um on VDD and VSS")
    return {net: sorted(xs) for net, xs in found.items()}, height


def points(def_path):
    by_net, height = straps(def_path)
    rows = []
    y = ROW_FIRST
    while y < height:
        rows.append(y)
        y += ROW_PITCH
    feeds = {}
    for net, spans in by_net.items():
        feeds[net] = sorted({("M7", round(x, 3), row) for row in rows for x, low, high in spans if low <= row <= high},
                            key=lambda point: (point[2], point[1]))
    return feeds


def toml_block(feeds):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        entries = [f'["M7", {x:7.3f}, {y:4.1f}]' for _, x, y in feeds[net]]
        for start in range(0, len(entries), 6):
            lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
        lines.append("]")
    return "\n".join(lines)


def configured(toml_path):
    text = open(toml_path).read()
    found = {}
    for net in ("VDD", "VSS"):
        block = re.search(rf"^sources\.{net} = \[(.*?)^\]", text, re.M | re.S)
        if not block:
            raise ValueError(f"{toml_path}: no sources.{net}")
        found[net] = [(layer, round(float(x), 3), float(y))
                      for layer, x, y in re.findall(r'\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]', block.group(1))]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--check", metavar="TOML", help="compare with this configuration's sources")
    parser.add_argument("--update", metavar="TOML", help="write the sources into this configuration")
    args = parser.parse_args()

    feeds = points(args.def_path)
    if args.update:
        text = open(args.update).read()
        start = re.search(r"^sources\.VDD = \[", text, re.M).start()
        end = re.search(r"^sources\.VSS = \[.*?^\]\n", text, re.M | re.S).end()
        open(args.update, "w").write(text[:start] + toml_block(feeds) + "\n" + text[end:])
        return
    if not args.check:
        print(toml_block(feeds))
        return
    given = configured(args.check)
    failures = 0
    for net in ("VDD", "VSS"):
        missing = sorted(set(feeds[net]) - set(given[net]))
        extra = sorted(set(given[net]) - set(feeds[net]))
        print(f"{net}: {len(feeds[net])} crossings in the layout, {len(given[net])} sources configured")
        for point in missing[:5]:
            print(f"FAIL {net}: no source at {point}")
        for point in extra[:5]:
            print(f"FAIL {net}: source {point} lies on no strap of the net")
        failures += bool(missing or extra)
    print(f"{2 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
