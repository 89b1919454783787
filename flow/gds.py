# ------------------------------------------------------------------
# gds.py
# Merge a routed DEF with the cell layouts
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd layout_def=DEF -rd lefs="..."
#   -rd gds_files="..." -rd top=NAME -rd allow_empty=REGEX -rd out=GDS

import os
import re
import sys

import pya

# The technology's LEF list counts from its own folder, so the full
# list of LEFs is given here and the DEF keeps its vias.  The reader
# takes a relative LEF path from the DEF's folder, where it found no
# partition abstract and placed each mirrored partition off the die, so
# every path is made absolute.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]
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

# Every instance lies inside the die that the DEF declares.
with open(layout_def) as def_file:
    for line in def_file:
        die = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if die:
            break
if not die:
    print("gds: the DEF has no DIEAREA")
    errors += 1
else:
    units = 1000.0
    with open(layout_def) as def_file:
        for line in def_file:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = float(found.group(1))
                break
    box = pya.DBox(*[float(value) / units for value in die.groups()])
    for inst in result.top_cell().each_inst():
        placed = inst.dbbox()
        if not placed.empty() and not (box.contains(placed.p1) and box.contains(placed.p2)):
            print(f"gds: {inst.cell.name} at {placed} lies outside the die {box}")
            errors += 1

result.write(out)
print(f"gds: wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
