import os
import sys

import klayout.db as db

design, def_file, gds_file, tech_file, lef_list, gds_list = sys.argv[1:7]
# The DEF reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
lef_files = [os.path.abspath(path) for path in lef_list.split()]
cell_gds_files = [os.path.abspath(path) for path in gds_list.split()]

# DEF AND LEF
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The DEF reader draws each macro from its LEF. Those cells are emptied and filled from the cells' own GDS, so
# that every cell stays an instance. A macro without a GDS (the fakeram models) stays an empty cell.
masters = set()
for path in lef_files:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                masters.add(words[1])
for cell in layout.each_cell():
    if cell.name in masters and cell.cell_index() != top.cell_index():
        cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds_files:
    layout.read(path, merge)

# OUTPUT
# Only the design's own tree is written, without the unused cells of the libraries.
result = db.Layout()
result.dbu = layout.dbu
result.cell(result.add_cell(design)).copy_tree(layout.cell(design))
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design)
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit(f"cells without layout: {' '.join(unexpected)}")
print(f"{len(empty)} cells without layout: {' '.join(empty)}")
result.write(gds_file)
