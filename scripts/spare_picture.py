#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_picture.py : a level's layout with its spare clusters marked
# ---------------------------------------------------------------------------
"""Draws the die, the macros and blocks, the standard cells and every
spare cluster of a level from its final DEF and spare list, to a PNG."""

import argparse

import klayout.db as db
import klayout.lay as lay

import spare_distance
import spare_list

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--lef", action="append", default=[], help="a LEF with the sizes of the DEF's masters")
parser.add_argument("--out", required=True)
args = parser.parse_args()

macros = spare_distance.read_lef_sizes(args.lef)
die, placed, unknown = spare_distance.read_placement(args.def_file, macros)
if unknown:
    raise SystemExit(f"spare_picture: no LEF size for {sorted(unknown)[:4]}")
spares = spare_list.read(args.spares)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
names = ["die", "macro", "cell", "spare", "cluster", "partial"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}


def box(x, y, half_width, half_height):
    return db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)


top.shapes(layers["die"]).insert(db.DBox(*die))
for name, (master, x, y) in placed.items():
    width, height, kind = macros[master]
    if name in spares:
        layer = "spare"
    elif kind.startswith("BLOCK"):
        layer = "macro"
    elif kind in spare_distance.COUNTED:
        layer = "cell"
    else:
        continue
    top.shapes(layers[layer]).insert(box(x, y, width / 2, height / 2))

# Each cluster framed 1 um beyond its cells, in another colour when it
# lacks a kind
clusters = {}
for name, spare in spares.items():
    if name in placed:
        clusters.setdefault(spare["cluster"], []).append((spare["kind"], placed[name][1], placed[name][2]))
for cluster, members in sorted(clusters.items()):
    xs = [x for _, x, _ in members]
    ys = [y for _, _, y in members]
    frame = db.DBox(min(xs) - 1, min(ys) - 1, max(xs) + 1, max(ys) + 1)
    whole = {kind for kind, _, _ in members} >= set(spare_list.KINDS)
    top.shapes(layers["cluster" if whole else "partial"]).insert(frame)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "macro": 0x9999cc, "cell": 0xdddddd, "spare": 0xd00000,
           "cluster": 0xd00000, "partial": 0xff9900}
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 0 if name in ("cell", "spare") else 1
    node.width = 3 if name in ("cluster", "partial") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1600, 900)
print(f"spare_picture: {len(clusters)} clusters of {len(spares)} spares drawn to {args.out}")
