# ============================================================================
# icic_carrier_c1.toml : sign-off of the partition, change C1
# ============================================================================
include  = "signoff/icic_carrier.limits.toml"
design   = "build/c1/src/designs/icic_carrier.json"
patience = 3

# The layout is the 64QAM revision's routed partition with the change made
# in metal on its spare cells. The netlist of record is the patched RTL's own
# synthesis.
[files]
synth = "build/c1/synth/build/synth/icic_carrier/synth.v"
def   = "build/c1/carrier/final.def"
gds   = "build/c1/carrier/final.gds"

# Every cell of the revision's routed partition, fill and spares included,
# stays in its place, and so do the outline and every pin. No layer is held:
# the nets that the change touches ran on M1 to M6, every signal layer of the
# partition, and the router lays each of them again whole. The grid on those
# layers is compared by the project's frozen-layout check.
[frozen]
start  = "build/qam64/carrier/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "change C1 is a metal-only ECO on the base layers of the 64QAM revision's partition"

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
model = ["build/c1/src/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Scan is inserted in layout, and scan_en is held low until then.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# With TAPS = 3 only tap slots 2 to 4 of a preload are used. Unlike the base,
# the revision reads the m[1] bit of every neighbour decision rail.
[[allow]]
what   = "unread_input"
names  = [
          "config_data[4]", "config_data[5]", "config_data[6]", "config_data[7]",
          "config_data[8]", "config_data[9]", "config_data[10]", "config_data[11]",
          "config_data[12]", "config_data[13]", "config_data[14]", "config_data[15]",
          "config_data[16]", "config_data[17]", "config_data[18]", "config_data[19]",
          "config_data[20]", "config_data[21]", "config_data[22]", "config_data[23]",
          "config_data[24]", "config_data[25]", "config_data[26]", "config_data[27]",
          "config_data[28]", "config_data[29]", "config_data[30]", "config_data[31]",
          "config_data[32]", "config_data[33]", "config_data[34]", "config_data[35]",
          "config_data[36]", "config_data[37]", "config_data[38]", "config_data[39]",
          "config_data[40]", "config_data[41]", "config_data[42]", "config_data[43]",
          "config_data[44]", "config_data[45]", "config_data[46]", "config_data[47]",
          "config_data[120]", "config_data[121]", "config_data[122]",
          "config_data[123]", "config_data[124]", "config_data[125]",
          "config_data[126]", "config_data[127]", "config_data[128]",
          "config_data[129]", "config_data[130]", "config_data[131]",
          "config_data[132]", "config_data[133]", "config_data[134]",
          "config_data[135]", "config_data[136]", "config_data[137]",
          "config_data[138]", "config_data[139]", "config_data[140]",
          "config_data[141]", "config_data[142]", "config_data[143]",
          "config_data[144]", "config_data[145]", "config_data[146]",
          "config_data[147]", "config_data[148]", "config_data[149]",
          "config_data[150]", "config_data[151]", "config_data[152]",
          "config_data[153]", "config_data[154]", "config_data[155]",
          "config_data[156]", "config_data[157]", "config_data[158]",
          "config_data[159]", "config_data[160]", "config_data[161]",
          "config_data[162]", "config_data[163]", "config_data[164]",
          "config_data[165]", "config_data[166]", "config_data[167]"
]
reason = "tap slots outside the span of TAPS = 3 are ignored by specification"
