import os
import re
import sys

import pya

design, def_file, out_file = sys.argv[1:4]
lef_files = sys.argv[4].split()
gds_files = sys.argv[5].split()
allow_empty = re.compile(sys.argv[6]) if len(sys.argv) > 6 else None

# DEF WITH LEF GEOMETRY
technology = pya.Technology()
technology.load(os.environ["PLATFORM_DIR"] + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# The LEF abstracts of the cells are cleared and their GDS read in their
# place. Vias that the DEF reader made stay as they are.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty and allow_empty.match(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
merged.write(out_file)
print(f"wrote {out_file}: {merged.cells()} cells")
