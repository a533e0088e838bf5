# ------------------------------------------------------------------
# gds.py
# Final DEF merged with the cell layouts into GDS
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds.py DEF GDS")
def_path, gds_path = sys.argv[1:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
thresholds = ["R", "L", "SL"]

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
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds]
config.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in thresholds]
config.macro_resolution_mode = 0

# ==================================================================
# Merge
# ==================================================================

layout = db.Layout()
layout.read(def_path, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds.py: expected one top cell, found {[cell.name for cell in tops]}")

# A cell with no layout of its own would stream as an empty box
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != tops[0].cell_index()))
if missing:
    sys.exit(f"gds.py: cells without layout: {', '.join(missing[:20])}")

layout.write(gds_path)
print(f"gds.py: wrote {gds_path} with top cell {tops[0].name} and {layout.cells()} cells")
