# ============================================================================
# pnr_hooks.tcl : router settings for the top stages
# ============================================================================

# ----------------------------------------------------------------------------
# Noise cures
# ----------------------------------------------------------------------------
# With the partition's timing views read, laypnr takes every net that crosses
# a partition on M7 for a crosstalk victim, and repair_design leads it round
# the partition through a vertical channel with a repeater every 10 um. On
# the placed top that took 1,975 buffers where 545 were needed and left
# -60 ps. No limit asks for these cures, so they are turned off.
set_signoff_parts -noise_cures 0
