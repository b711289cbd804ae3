# ============================================================================
# gds.py : icic_top GDS from the routed DEF, cells and partition
# ============================================================================
# klayout -zz -r flow/top/gds.py -rd def_file=D -rd gds_file=G
#   -rd carrier_lef=L -rd carrier_gds=P
import os

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
    os.path.abspath(carrier_lef),
]
lefdef.read_lef_with_def = False

# The partition's own GDS stands in for its abstract. The kit has no layout
# of the register file, so it stays an empty cell of its own name.
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
    os.path.abspath(carrier_gds),
]
lefdef.macro_resolution_mode = 0

# ----------------------------------------------------------------------------
# Merge and write
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
empty_allowed = {"fakeregfile_64x64"}
missing = [cell.name for cell in layout.each_cell()
           if cell.is_ghost_cell() and cell.name not in empty_allowed]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:10]))
carrier = layout.cell("icic_carrier")
if carrier is None or carrier.is_empty():
    raise RuntimeError("the partition's layout was not merged")
layout.write(gds_file)
print("wrote", gds_file, "top", top.name, "cells", layout.cells())
