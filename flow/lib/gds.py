# Streams a routed DEF to GDS with the layouts of the kit's cells and of hardened blocks

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block-gds", nargs="*", default=[])
parser.add_argument("--blackbox", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Reader settings from the kit's technology file. The reader counts relative paths from the DEF's
# folder, so every LEF and GDS goes by its full path; otherwise vias and blocks go missing.
technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False

# Every cell and block takes its drawn layout from the GDS files, never the LEF's abstract
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Hardened blocks are read into the same layout afterwards. Their copies of the kit's cells are
# the same cells, so they replace the ones already read instead of standing beside them under
# new names, and each block's own cell fills the place that the DEF left for it.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in arguments.block_gds:
    layout.read(os.path.abspath(path), block_options)

# A cell that stayed empty has no drawn layout; only the memories, which the kit ships without
# one, may stand as black boxes
missing = []
used = set(top.called_cells())
for cell in layout.each_cell():
    if cell.cell_index() not in used:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.blackbox):
            missing.append(cell.name)
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)))

# Cells that no instance uses are dropped
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(arguments.out)
print(f"GDS: {arguments.out}, top cell {top.name}, {len(used)} cells")
