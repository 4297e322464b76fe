# klayout -zz -rd def_in=D -rd lefs="L ..." -rd gds="G ..." -rd tech=T -rd top=NAME -rd empty=REGEX -rd out=O -r gds_merge.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths are given whole here, since the .lyt's count from the DEF's folder
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_in, options)
top_cell = layout.cell(top)

# the DEF reader's cell views are emptied and filled from the cells' own GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty) if empty else None
faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"error: cell {cell.name} has no layout")
        faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        faults += 1

merged.write(out)
print(f"gds: {out}, {merged.cells()} cells, {faults} faults")
sys.exit(1 if faults else 0)
