"""Merge a routed DEF with the layouts of its cells into one GDS file."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--pins-to-metal", action="store_true")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF files are named in full, because the technology file's own list
# counts from the DEF's folder and would lose the vias.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# CELL LAYOUTS
# The DEF reader leaves each cell as its LEF outline. Those are emptied and
# filled from the cells' own GDS files; vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# PIN SHAPES AS METAL
# A block's pins are drawn on the pin purpose only where no wire covers
# them. They are copied to the metal purpose, so that the wires of the
# level above meet metal anywhere on the pin, as its abstract promises.
if args.pins_to_metal:
    copied = 0
    for info in list(merged.layer_infos()):
        if info.datatype != 251:
            continue
        pin_layer = merged.layer(info)
        metal_layer = merged.layer(db.LayerInfo(info.layer, 0))
        region = db.Region(top.shapes(pin_layer))
        top.shapes(metal_layer).insert(region)
        copied += region.count()
    print(f"gds: {copied} pin shapes copied to metal")

# No timestamps, so that a rebuilt layout gives the same bytes and the
# sign-off run of the partition still matches the GDS that the top reads.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(args.out, options)
print(f"gds: wrote {args.out}")
