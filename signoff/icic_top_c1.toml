# ============================================================================
# icic_top_c1.toml : sign-off of the canceller top, change C1
# ============================================================================
include  = "signoff/icic_top.limits.toml"
design   = "build/c1/src/design.json"
patience = 4

# The layout is the 64QAM revision's routed top with the change made in metal
# on its spare cells, around the changed partition's own views.
[vars]
carrier_views = "build/c1/carrier/views"

[files]
synth = "build/c1/synth/build/synth/icic_top/synth.v"
def   = "build/c1/top/final.def"
gds   = "build/c1/top/final.gds"

# Every cell of the revision's routed top, fill and spares included, stays in
# its place, and so do the die and every pin. The change's nets run on M1 to
# M7, so V7, M8, V8 and M9, which carry the grid alone, are held as they are.
[frozen]
start  = "build/qam64/top/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "change C1 is a metal-only ECO on the base layers of the 64QAM revision's top"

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
model = ["build/c1/src/models/fakeregfile_64x64.sv"]

# Views of the changed partition. Its whole run gives each copy's power and
# the levels check.
[[macro]]
name   = "icic_carrier"
lef    = "$carrier_views/icic_carrier.lef"
gds    = "build/c1/carrier/final.gds"
report = "build/signoff/icic_carrier_c1/report.json"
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
