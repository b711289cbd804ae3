# ============================================================================
# 2048x659.tcl : narrower trial partition outline
# ============================================================================
# Die 112.752 x 180.090 um inside a 1.08 um margin. The top's partition
# pitch is then exactly 284 steps of 0.432 um and every channel 9.936 um.
set core_sites      2048
set core_rows       659
