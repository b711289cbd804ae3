# ============================================================================
# icic_top_qam64.toml : sign-off of the canceller top, 64QAM revision
# ============================================================================
include = "signoff/icic_top.limits.toml"
design  = "build/qam64/src/design.json"

[files]
synth = "build/qam64/synth/build/synth/icic_top/synth.v"

# The kit's model of the register file has other port names than its views.
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/qam64/src/models/fakeregfile_64x64.sv"]

# Scan is inserted in layout, and scan_en is held low until then.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
