# ============================================================================
# rcx_extract.tcl : OpenRCX parasitics of a routed DEF
# ============================================================================
# Usage: openroad -exit scripts/rcx_extract.tcl with RCX_DEF and RCX_SPEF set.

set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(RCX_DEF)

# ----------------------------------------------------------------------------
# Via resistances
# ----------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance, so the values that
# sign-off extracts with are set here, in ohms per cut.
set cut_ohms {
  V1 17.2  V2 17.2  V3 17.2
  V4 11.8  V5 11.8
  V6 8.2   V7 8.2
  V8 6.3   V9 6.3
}
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
