# ============================================================================
# icic_carrier.toml : sign-off of the carrier partition
# ============================================================================
include = "signoff/icic_carrier.limits.toml"
design = "designs/icic_carrier.json"
patience = 3

[files]
synth = "build/synth/icic_carrier/synth.v"
def   = "build/carrier/final.def"
gds   = "build/carrier/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/icic_carrier_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/icic_carrier_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's paths in the constraints document, against the mean
# clock arrival at the partition's registers.
[[timing.port]]
name      = ["result_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.457]

[[timing.port]]
name      = ["west_out_*", "east_out_*"]
modes     = ["func"]
output_ns = [-0.030, 0.350]

[[timing.port]]
name      = ["rst"]
modes     = ["func"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of the register file has other port names than its views.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
