# ------------------------------------------------------------------
# gds.py
# Merge a routed DEF with the cell layouts
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd layout_def=DEF -rd lefs="..."
#   -rd gds_files="..." -rd top=NAME -rd allow_empty=REGEX -rd out=GDS

import re
import sys

import pya

# The technology's LEF list counts from its own folder, so the full
# list of LEFs is given here and the DEF keeps its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)

# Cells from the LEFs are emptied and filled again from the layouts of
# the kit and of the partitions.  Vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1

result.write(out)
print(f"gds: wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
