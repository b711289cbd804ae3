# ============================================================================
# rcx.tcl : sign-off style extraction of a routed DEF
# ============================================================================
# The router's own extraction spreads a wire's capacitance along it, where
# OpenRCX, which sign-off runs, puts each straight piece's capacitance at its
# far node. Long clock trunks then read up to 70% slower at sign-off. This
# extraction gives the routed repair the reading of every net that sign-off
# will make, as per-net derates (scripts/net_derate.py).
foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------
# Ohms per cut, from the kit's extraction rules. The technology LEF has none.
foreach {layer ohms} {
  V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8
  V6 8.2   V7 8.2   V8 6.3   V9 6.3
} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
