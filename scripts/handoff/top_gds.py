import os
import sys

import pya


def stop(message):
    print("top gds: " + message)
    sys.exit(1)


# the reader takes relative LEF paths from the DEF's folder
lef_paths = [os.path.abspath(path) for path in lefs.split()]
gds_paths = [os.path.abspath(path) for path in gds.split()]
partition_paths = [os.path.abspath(path) for path in partition_gds.split()]
for path in [def_file, tech, map, flat] + lef_paths + gds_paths + partition_paths:
    if not os.path.isfile(path):
        stop("missing input " + path)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells and memories take their layout from the kit, the partitions stay
# references to an empty cell of their own name
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_paths:
    layout.read(path, cell_options)

references = partitions.split()
for name in references:
    cell = layout.cell(name)
    if cell is None:
        stop("no instance of " + name + " in " + def_file)
    cell.clear()

missing = [layout.cell(index).name for index in top.each_child_cell()
           if layout.cell(index).is_empty() and layout.cell(index).name not in references]
if missing:
    stop("no layout for " + " ".join(sorted(missing)[:20]))

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)

# the unmerged top with the partition's own GDS read into it must be the
# flow's merged top
merged = pya.Layout()
merged.read(out)
for path in partition_paths:
    merged.read(path, cell_options)
for cell in merged.top_cells():
    if cell.name != top.name:
        cell.prune_cell()
reference = pya.Layout()
reference.read(flat)
difference = pya.LayoutDiff()
if not difference.compare(merged, reference, pya.LayoutDiff.Silent | pya.LayoutDiff.SmartCellMapping):
    stop(out + " with " + " ".join(partition_paths) + " merged differs from " + flat)

instances = sum(1 for _ in top.each_inst() if _.cell.name in references)
print("top gds: %s, %d cells, %d references to %s; merged with the partition it equals %s"
      % (out, layout.cells(), instances, " ".join(references), flat))
