import os
import re
import sys

import pya

# set on the command line by -rd
design_def = design
output_gds = output
technology_file = tech
lef_files = [os.path.abspath(path) for path in lefs.split()]
layout_files = layouts.split()
block_files = globals().get("blocks", "").split()
allowed_empty = re.compile(globals().get("empty", "^$"))

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
reader = options.lefdef_config
# LEF paths are made absolute, because the reader looks for relative ones beside the DEF.
reader.lef_files = lef_files
reader.read_lef_with_def = False
# every cell view comes from GDS, never from LEF geometry
reader.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
top_name = layout.top_cell().name

# Libraries fill the empty cells that the DEF left, and every other cell of theirs is pruned below.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in layout_files:
    layout.read(path, merge)

# A hardened block replaces the outline that its abstract left. Its library cells overwrite the
# same cells of the design, which are equal to them.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_files:
    layout.read(path, replace)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.prune_cell(cell.cell_index(), -1)

missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.name != top_name and cell.is_empty() and not allowed_empty.search(cell.name)
]
if missing:
    sys.stderr.write("gds: no layout for %s\n" % ", ".join(sorted(missing)))
    sys.exit(1)

layout.write(output_gds)
print("gds: wrote %s, %d cells" % (output_gds, layout.cells()))
