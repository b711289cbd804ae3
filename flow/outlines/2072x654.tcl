# ============================================================================
# 2072x654.tcl : partition outline of release 1.1
# ============================================================================
# Die 114.048 x 178.740 um inside a 1.08 um margin. The top's partition
# pitch is then exactly 287 steps of 0.432 um and every channel 9.936 um.
# Frozen for both revisions: the 64QAM revision routes at 65.9% in it.
set core_sites      2072
set core_rows       654
