import os
import re
import sys

import pya

design, def_file, out_file = sys.argv[1:4]
# KLayout resolves a relative LEF path from the DEF's folder, not from the
# working folder: the tile's LEF, given as build/vsa_tile/views/vsa_tile.lef,
# was not found, the reader made a dummy macro without a size, and each turned
# tile landed one tile width and height away from its place. Every path is
# made absolute and must exist.
lef_files = [os.path.abspath(path) for path in sys.argv[4].split()]
gds_files = [os.path.abspath(path) for path in sys.argv[5].split()]
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"ERROR: {path} does not exist")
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

# PIN METAL
# The DEF reader puts the shapes of the design's own pins on the pin purpose
# only (datatype 251), which the design rule deck, the level above and the
# masks do not read as metal. A pin that the router reaches with a via and no
# wire then has no metal beyond the via's enclosure (the tile's east chain
# pins: a V3's M4 enclosure 40 nm long, under M4.W.5's 44 nm). Each pin shape
# is drawn on its layer's drawing purpose too.
design_cell = layout.cell(design)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = design_cell.shapes(layout.layer(info.layer, 0))
    count = 0
    for shape in design_cell.shapes(index).each():
        if not shape.is_text():
            drawing.insert(shape)
            count += 1
    print(f"pin metal: {count} shapes of {info.layer}/251 drawn on {info.layer}/0")

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
# Every cell that the DEF places has its LEF macro, and every block with a
# layout lies inside the die.
errors = 0
lef_macros = set()
for path in lef_files:
    with open(path) as lef:
        lef_macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
blocks = set()
for path in lef_files:
    with open(path) as lef:
        blocks.update(re.findall(r"^MACRO\s+(\S+)\s*\n(?:[^\n]*\n){0,10}?\s*CLASS\s+BLOCK", lef.read(), re.M))
with open(def_file) as def_text:
    for line in def_text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(value) / def_units for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            break
for inst in merged.cell(design).each_inst():
    name = inst.cell.name
    if name.startswith("VIA_") or name.startswith("via"):
        continue
    if name not in lef_macros:
        print(f"ERROR: cell {name} has no LEF macro")
        errors += 1
        lef_macros.add(name)
    box = inst.dbbox()
    if name in blocks and not box.empty() and not (die.contains(box.p1) and die.contains(box.p2)):
        print(f"ERROR: block {name} at {inst.dbbox()} lies outside the die {die}")
        errors += 1
print(f"blocks checked against the die: {', '.join(sorted(blocks)) or 'none'}")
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
