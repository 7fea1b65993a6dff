#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# patch_picture.py : the patched top's outline with the patch's cells
# ---------------------------------------------------------------------------
"""Draws the die, the macros and blocks, the cells that stand and the
cells that the patch added, from the start and final DEFs, to a PNG."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def components(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    found = {}
    for match in re.finditer(r'^\s+- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)', section, re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return units, die, found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--start', required=True)
parser.add_argument('--final', required=True)
parser.add_argument('--lef', action='append', default=[], help='LEF of a macro or block, for its size')
parser.add_argument('--out', required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    for match in re.finditer(r'^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)', open(path).read(), re.M | re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

units, die, final = components(args.final)
_, _, start = components(args.start)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell('patch')
layers = {name: layout.layer(number, 0) for number, name in enumerate(['die', 'macro', 'cell', 'patch'])}
top.shapes(layers['die']).insert(db.Box(*die))
for name, (master, x, y) in final.items():
    if master.startswith(('FILLER', 'TAPCELL')):
        continue
    if master in sizes:
        size = (int(sizes[master][0] * units), int(sizes[master][1] * units))
        layer = 'macro'
    else:
        size = (int(0.6 * units), int(0.27 * units))
        layer = 'patch' if name not in start else 'cell'
    if layer == 'patch':
        size = (int(1.2 * units), int(1.2 * units))
    top.shapes(layers[layer]).insert(db.Box(x, y, x + size[0], y + size[1]))

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.show_layout(layout, False)
view.clear_layers()
colours = {'die': 0x000000, 'macro': 0x9999cc, 'cell': 0xcccccc, 'patch': 0xd00000}
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f'{layer}/0@1'
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 0 if name in ('patch', 'cell') else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1600, 900)
