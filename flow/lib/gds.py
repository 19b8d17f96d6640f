# GDS of a level: the DEF's wiring with the cells' and partitions' layouts merged in.
# klayout -zz -r flow/lib/gds.py -rd tech=LYT -rd lefs="..." -rd layout_def=DEF -rd top=NAME
#   -rd gds="..." -rd allow_empty=REGEX [-rd blocks="PARTITIONS"] -rd out=GDS

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology's own LEF list is relative to the kit, so the full list is given here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# The top's routing blockages over the partitions are no layout.
options.lefdef_config.produce_blockages = False

layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are outlines only; their layouts come from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# The DEF reader places a partition from its abstract, whose cell has no layout yet, so a
# mirrored partition (FN) lands mirrored about its placement point instead of within its
# outline. Each instance of a cell that the partitions' GDS brought is moved back so that its
# outline starts at the DEF's placement point.
partitions = set(globals().get("blocks", "").split())
top_cell = layout.cell(top_index)
for inst in list(top_cell.each_inst()):
    if inst.cell.name not in partitions:
        continue
    box = inst.bbox()
    shift = pya.Vector(inst.trans.disp.x - box.left, inst.trans.disp.y - box.bottom)
    if shift.x != 0 or shift.y != 0:
        inst.transform(pya.Trans(shift))
        print(f"note: {inst.cell.name} at {inst.trans} moved by {shift} into its outline")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout (abstract only)")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)
print(f"wrote {out}")
