# ---------------------------------------------------------------------------
# gds.py : GDS of a routed level, merged in KLayout
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r flow/common/gds.py -rd routed=DEF -rd out=.. -rd top=..
#   -rd tech=LYT -rd lefs="A.lef B.lef" -rd cells="X.gds .." -rd blocks="Y.gds .."
#   -rd allow_empty=REGEX
# Variables given with -rd are globals of the script.

import os
import re
import sys

import pya


def words(text):
    return text.split() if text else []


# KLayout finds relative LEF paths from the DEF's folder, so every path is
# made absolute. A LEF it cannot find leaves its macros without a size, and
# mirrored instances of them then stand one height too low.
def paths(text):
    found = [os.path.abspath(path) for path in words(text)]
    for path in found:
        if not os.path.exists(path):
            sys.exit(f"gds: no file {path}")
    return found


# ===========================================================================
# Layout from the DEF
# ===========================================================================

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = paths(lefs)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
top_cell = layout.cell(top)

# ===========================================================================
# Hardened blocks
# ===========================================================================

# A block's placeholder is renamed, so that the block's own cell comes in
# whole, and its instances then move onto it. The copies of the standard
# cells that the block brings are skipped.
blocks_in = set()
for path in paths(blocks):
    reader = pya.Layout()
    reader.read(path)
    name = reader.top_cell().name
    holder = layout.cell(name)
    holder.name = name + "__placeholder"
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, skip)
    block_cell = layout.cell(name)
    for instance in list(top_cell.each_inst()):
        if instance.cell_index == holder.cell_index():
            instance.cell_index = block_cell.cell_index()
    holder.delete()
    blocks_in.add(block_cell.cell_index())

# ===========================================================================
# Cell layouts
# ===========================================================================

# Cells drawn from the LEF are placeholders: vias stay
keep = blocks_in | {top_cell.cell_index()}
for cell in layout.each_cell():
    if cell.cell_index() not in keep and not cell.name.startswith("VIA_"):
        cell.clear()

for path in paths(cells):
    layout.read(path)

# ===========================================================================
# Checks and output
# ===========================================================================

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
orphans = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        orphans.append(cell.cell_index())
for index in orphans:
    layout.cell(index).prune_cell()
print(f"gds: {len(orphans)} library cells that the design does not use were dropped")

if errors:
    sys.exit(1)

# Without the time stamps the same layout streams to the same bytes, so a
# level's sign-off run still matches its GDS after a rebuild
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: wrote {out}")
