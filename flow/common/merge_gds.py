import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--black-box", action="append", default=[], help="macro without a layout, kept as an empty cell")
parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block placed in the DEF")
parser.add_argument("--gds", action="append", default=[], help="layout of a hardened block placed in the DEF")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

platform = arguments.platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# the technology's own LEF path counts from the DEF's folder, so every LEF is given here by its full path
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in arguments.black_box]
lef_files += [os.path.abspath(name) for name in arguments.lef]

options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# cells come as empty ghost cells, to be filled from the GDS of the library
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# a block's layout brings its own copies of the library cells, which are skipped so that no cell gets its shapes
# twice; the block's own ghost cell is filled all the same
blocks = db.LoadLayoutOptions()
blocks.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in arguments.gds:
    layout.read(gds, blocks)

missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if cell.name in arguments.black_box:
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit("no layout for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))

extra_tops = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in extra_tops:
    layout.delete_cell_rec(layout.cell(name).cell_index())

layout.write(arguments.output)
print("wrote %s: top cell %s, %d cells, black boxes %s"
      % (arguments.output, top.name, layout.cells(), " ".join(arguments.black_box) or "none"))
