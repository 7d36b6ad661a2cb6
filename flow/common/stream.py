# ============================================================================
# stream.py : routed DEF merged with the kit's layouts into GDS
# ============================================================================

# Run as: klayout -b -r stream.py -rd tech_file=LYT -rd layer_map=MAP
#         -rd lef_files="..." -rd gds_files="..." -rd def_file=DEF
#         -rd top=NAME -rd out_file=GDS [-rd allow_empty=REGEX]

import os
import re
import sys

import pya

errors = 0

# Technology and layer map
# LEF paths in a .lyt count from the DEF's folder, and a via that the
# reader cannot find is dropped with a warning only, so every LEF is given
# here by its absolute path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(layer_map)
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Routed DEF with the LEF abstracts of its cells
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"[ERROR] the DEF holds no cell {top}")
    sys.exit(1)

# Abstracts emptied, so that the kit's layouts fill them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A later library that holds a cell again, such as a partition's GDS with its
# own copies of the kit's cells, replaces that cell instead of adding to it.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    print(f"[INFO] layouts from {path}")
    layout.read(path, library_options)

# The top cell's tree alone, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# The SRAM layouts hold some empty placeholder cells, which may stay empty.
allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

if errors:
    print(f"[ERROR] {errors} errors, no GDS written")
    sys.exit(1)

# The format is named, since a partial output's name does not show it. No
# time stamp is written, so that the same DEF always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"[INFO] wrote {out_file}: {sum(1 for _ in result.each_cell())} cells")
