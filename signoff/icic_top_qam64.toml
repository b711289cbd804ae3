# ============================================================================
# icic_top_qam64.toml : sign-off of the canceller top, 64QAM revision
# ============================================================================
include  = "signoff/icic_top.limits.toml"
design   = "build/qam64/src/design.json"
patience = 4

# The revision's top is laid out by the ECO flow inside the base top's frozen
# floorplan (make qam64-top), on the revision partition's own views.
[vars]
carrier_views = "build/qam64/carrier/views"

[files]
synth = "build/qam64/synth/build/synth/icic_top/synth.v"
def   = "build/qam64/top/final.def"
gds   = "build/qam64/top/final.gds"

# The die and every pin (shape, edge and order) are those of the base's routed
# top, and so are the layers that carry only the grid: signals route on M2 to
# M7, so V7, M8, V8 and M9 hold the grid alone. The partitions' and macros'
# places and the grid on the shared layers are compared by the project's
# frozen-layout check (make check-frozen-top).
[frozen]
start  = "build/top/final.def"
keep   = ["pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the 64QAM revision is an ECO inside the base's frozen die, pins, partitions, macros and grid"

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
model = ["build/qam64/src/models/fakeregfile_64x64.sv"]

# Views as the revision partition's own flow writes them. Its whole run gives
# each copy's power and the levels check.
[[macro]]
name   = "icic_carrier"
lef    = "$carrier_views/icic_carrier.lef"
gds    = "build/qam64/carrier/final.gds"
report = "build/signoff/icic_carrier_qam64/report.json"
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

# Scan is inserted in layout, and scan_en is held low until then.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
