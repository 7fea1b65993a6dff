#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# metal_eco_picture.py : a level with the spares of a metal-only change
# ---------------------------------------------------------------------------
"""Draws the die, the macros and blocks, the standing cells, the free
spares and the spares that the change used, with their names, to a PNG."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--def', dest='def_file', required=True, help='the final DEF of the change')
parser.add_argument('--spares', required=True, help='the spare list of the base layout')
parser.add_argument('--used', required=True, help='spares_used.txt of the change')
parser.add_argument('--lef', action='append', default=[], help='LEF of a macro or block, for its size')
parser.add_argument('--out', required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    for match in re.finditer(r'^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)', open(path).read(), re.M | re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

text = open(args.def_file).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
spares = {line.split()[0] for line in open(args.spares) if line.strip() and not line.startswith('#')}
used = {line.split()[1]: line.split()[2] for line in open(args.used) if line.strip() and not line.startswith('#')}

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell('metal_eco')
names = ['die', 'macro', 'cell', 'spare', 'used', 'label']
layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}
top.shapes(layers['die']).insert(db.Box(*die))
clusters = {}
for match in re.finditer(r'^\s+- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)', section, re.M):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master.startswith(('FILLER', 'TAPCELL')):
        continue
    if master in sizes:
        box = db.Box(x, y, x + int(sizes[master][0] * units), y + int(sizes[master][1] * units))
        top.shapes(layers['macro']).insert(box)
    elif name in used:
        top.shapes(layers['used']).insert(db.Box(x - units, y - units, x + 2 * units, y + 2 * units))
        cluster = re.match(r'spare_(c\d+)_', name).group(1)
        clusters.setdefault(cluster, [x, y, []])[2].append(used[name])
    elif name in spares:
        top.shapes(layers['spare']).insert(db.Box(x, y, x + int(0.8 * units), y + int(0.5 * units)))
    else:
        top.shapes(layers['cell']).insert(db.Box(x, y, x + int(0.6 * units), y + int(0.27 * units)))

# One label a cluster, with the kinds taken from it
for cluster, (x, y, kinds) in sorted(clusters.items()):
    top.shapes(layers['label']).insert(db.Text(f'{cluster}: {" ".join(sorted(kinds))}', x + 3 * units, y + units))

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('text-font', '1')
view.set_config('default-text-size', '1.6')
view.show_layout(layout, False)
view.clear_layers()
colours = {'die': 0x000000, 'macro': 0x9999cc, 'cell': 0xd8d8d8, 'spare': 0x3070d0, 'used': 0xd00000,
           'label': 0xd00000}
for name in names:
    node = lay.LayerPropertiesNode()
    node.source = f'{layers[name]}/0@1'
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 0 if name in ('used', 'cell', 'spare') else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1600, 900)
