# ============================================================================
# icic_top.toml : sign-off of the canceller top
# ============================================================================
include = "signoff/icic_top.limits.toml"
design = "design.json"
patience = 4

# An early run can point this at the views of a placed partition.
[vars]
carrier_views = "build/carrier/views"

[files]
synth = "build/synth/icic_top/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/icic_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/icic_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of the register file has other port names than its views.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Views as the partition's own flow writes them.
[[macro]]
name = "icic_carrier"
lef  = "$carrier_views/icic_carrier.lef"
gds  = "build/carrier/final.gds"
lib  = { slow = "$carrier_views/icic_carrier_slow.lib", typical = "$carrier_views/icic_carrier_typical.lib", fast = "$carrier_views/icic_carrier_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supply pins are the M9 straps over their full length, which stand for
# the bump array, so the grid is fed over them and no source points are given.

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
stages = 2
reason = "rst_n comes from outside and is sampled by the two-stage synchronizer u_reset_sync"

# test_mode holds the synchronized reset inactive and scan_en selects the scan
# inputs, so rst_n reaches no register in shift.
[[crossing]]
scheme = "static"
from   = ["rst_n"]
modes  = ["shift"]
reason = "rst_n is held inactive during scan shift"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
