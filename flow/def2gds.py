import os

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map
# the reader takes relative LEF paths from the DEF's folder, and a macro
# whose LEF it misses becomes an empty cell without a size, which puts a
# mirrored partition a whole width off its place
lef_paths = [os.path.abspath(path) for path in lefs.split()]
absent = [path for path in lef_paths if not os.path.isfile(path)]
if absent:
    raise RuntimeError("no LEF file " + " ".join(absent))
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells that the DEF only names take their full layout from these files
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, cell_options)

missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if missing:
    raise RuntimeError("no layout for " + " ".join(sorted(missing)[:20]))

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
