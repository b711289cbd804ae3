# ============================================================================
# 2072x654.tcl : lowered and narrowed partition outline
# ============================================================================
# Die 114.048 x 178.740 um inside a 1.08 um margin. The top's partition
# pitch is then exactly 287 steps of 0.432 um and every channel 9.936 um.
set core_sites      2072
set core_rows       654
