# ============================================================================
# carrier_hooks.tcl : router settings for the partition stages
# ============================================================================

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# laypnr's hold repair also pads ends that already meet the hold margin, for
# crosstalk and variation (RSZ-9495). In the 64QAM partition's routed repair
# that took 938 of 1,195 hold buffers, about 0.4% of the core. Sign-off
# counts no crosstalk and takes variation from the constraints' derates, so
# under CARRIER_AREA_RECOVERY=1 only the ends that miss the margin are
# repaired. The margin itself stays at the flow's value.
if {[info exists ::env(CARRIER_AREA_RECOVERY)] && $::env(CARRIER_AREA_RECOVERY) eq "1"} {
  set routed_hold_options {-hold_missed_only}
}
