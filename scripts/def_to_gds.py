#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_to_gds.py  Stream the final DEF with the kit's cells to GDS
# ----------------------------------------------------------------------------
import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
sram_cells = ("fakeram_256x64", "fakeram_256x128")
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name + ".lef") for name in sram_cells]
config.macro_resolution_mode = 1

# The kit's reader settings draw the keep-out's placement blockage on a
# layer of their own, which the kit's layer map lacks, so it is left out
config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the standard cells. The kit has
# no layout for its SRAMs, so they are streamed as empty cells under their
# own names, as the kit's flow does; the chip merges their layouts by name.
cells = db.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cells.read(path)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in sram_cells:
        cell.clear()
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    sys.exit("no layout for %s" % " ".join(sorted(set(missing))))
layout.write(gds_file)
print("wrote %s with %d empty SRAM cells" % (gds_file, sum(1 for c in layout.each_cell() if c.name in sram_cells)))
