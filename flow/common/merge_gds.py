import fnmatch
import os
import sys

import pya

# Arguments come from klayout -rd: def_file, gds_file, tech_file (the platform's .lyt), lef_files and
# cell_gds (lists parted by spaces) and empty_cells (name patterns of cells that have no layout).
lef_list = [os.path.abspath(path) for path in lef_files.split()]
cell_gds_list = [os.path.abspath(path) for path in cell_gds.split()]
empty_patterns = empty_cells.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The reader takes LEF paths relative to the DEF's folder, and a DEF read from elsewhere would
# lose its vias and blocks, so every LEF is given here by its full path.
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LEF ABSTRACTS
# The DEF reader fills each master with its LEF shapes. They are cleared, so that the cells take
# the kit's layout alone; vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds_list:
    layout.read(path)

# The kit's files hold every cell of the library; only the tree under the design is kept.
merged = pya.Layout()
merged.dbu = layout.dbu
design = merged.create_cell(top.name)
design.copy_tree(top)
layout = merged
top = design

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in empty_patterns):
        empty.append(cell.name)
if empty:
    print("merge_gds: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# PIN SHAPES
# Port shapes come on the pin datatype only. They are copied to the drawing datatype, so that the
# metal of a pin is there for a parent's wire that ends on it.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

layout.write(gds_file)
print("merge_gds: %s from %s, %d pin shapes copied, %d cells" % (gds_file, def_file, copied, layout.cells()))
