# ------------------------------------------------------------------
# top_gds.py
# Top DEF merged with cell, partition and SRAM layouts
# ------------------------------------------------------------------

import fnmatch
import os
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: top_gds.py DEF PARTITION_GDS GDS")
def_path, partition_gds, gds_path = sys.argv[1:]

# The reader takes relative paths from the DEF's folder
partition_gds = os.path.abspath(partition_gds)
partition_lef = os.path.abspath(os.path.join("build", "mcs_chan", "views", "mcs_chan.lef"))
regfile_lef = os.path.abspath(os.path.join("build", "mcs_top", "fakeregfile_128x64.lef"))

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
thresholds = ["R", "L", "SL"]

# The kit's SRAMs have no layout. They stay in the GDS as empty cells
# of their own name, as the stock flow leaves them, and sign-off takes
# them as black boxes.
empty_allowed = ["fake*"]

# ==================================================================
# Reader options of the platform
# ==================================================================

# The technology's layer map is kept, but its LEF paths are relative
# to the folder of the DEF, so they are given here in full. Without
# them the vias drop out with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds]
    + [os.path.join(platform, "lef", "fakeram_256x128.lef"), regfile_lef, partition_lef])
config.macro_layout_files = (
    [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in thresholds]
    + [partition_gds])

# Cells come from the layouts alone, never from LEF shapes, so that a
# cell without layout shows as such
config.macro_resolution_mode = 2

# Only the LEF files above are read, not those beside the DEF
config.read_lef_with_def = False

# ==================================================================
# Merge
# ==================================================================

layout = db.Layout()
layout.read(def_path, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"top_gds.py: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

missing = []
kept_empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
        cell.ghost_cell = False
        kept_empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"top_gds.py: cells without layout: {', '.join(sorted(missing)[:20])}")

partitions = [inst for inst in top.each_inst() if inst.cell.name == "mcs_chan"]
print(f"top_gds.py: {len(partitions)} partition instances, empty SRAM cells: {', '.join(sorted(kept_empty))}")

layout.write(gds_path)
print(f"top_gds.py: wrote {gds_path} with top cell {top.name} and {layout.cells()} cells")
