# ===========================================================================
# gds.py : final DEF merged with the cell and macro layouts
# ===========================================================================

import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))

# The technology's LEF paths count from the DEF's folder, and a DEF read
# from elsewhere loses its vias with only a warning, so every LEF is named
# by its full path here.
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]

# design, def_file and out_file come from klayout's -rd options.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come in as LEF abstracts. Their contents are cleared, they are
# marked as ghost cells, and the layouts are read over them, cell by cell,
# by name. A ghost cell takes the first layout of its name; a cell that
# already has one keeps it, so the standard cells and vias that a
# partition's own layout holds again are not added a second time (the
# default merge added their shapes once for each file that held them).
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, gds_options)

# Only the design's own tree is kept.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# A cell without a layout is an error, unless it is one of the macros
# whose views are empty.
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"empty view kept: {cell.name}")
        else:
            print(f"ERROR: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is not placed in {design}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
print(f"wrote {out_file}")
