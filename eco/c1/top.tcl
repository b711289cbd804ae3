# ============================================================================
# top.tcl : change C1 at the top, a step write of 15 leaves as a freeze
# ============================================================================
# The handover's configuration register takes address 5 (freeze) where the
# stage holds a write to address 4 (step exponent) with data 15. Address 4
# and 5 differ in bit 0 only, and bit 0 of the data is already 1:
#   config_address[0]' = a0 | (~a3 & ~a1 & a2 & d3 & d2 & d1 & d0)
# with a and d the stage's address and data, which the D inputs of the
# configuration registers carry in true polarity beside them under the
# partition. Each carrier takes its gates from one cluster:
#   pair  = NOR2(a3, a1)       high = NAND2(d3, d2)      low = NAND3(d1, d0, a2)
#   data  = NOR2(high, low)    keep = AOI21(pair, data, a0)   D' = INV(keep)

foreach carrier {1 2 3 4} {
  set prefix u_handover$carrier
  set address [lmap bit {0 1 2 3} { eco_inst "$prefix.config_address\\\[$bit\\\]\$_DFF_P_" }]
  set data    [lmap bit {0 1 2 3} { eco_inst "$prefix.config_data\\\[$bit\\\]\$_DFF_P_" }]
  lassign [lmap register $address { eco_pin_net $register D }] a0 a1 a2 a3
  lassign [lmap register $data    { eco_pin_net $register D }] d0 d1 d2 d3
  set target [lindex $address 0]

  lassign [eco_middle [concat $address $data]] x y
  lassign [spare_group {NOR2x1 NAND2x1 NAND3x1 NOR2x1 AOI21x1 INVx2} $x $y] pair high low both keep flip

  eco_connect $pair A $a3
  eco_connect $pair B $a1
  eco_connect $pair Y [eco_new_net c1_carrier${carrier}_pair]
  eco_connect $high A $d3
  eco_connect $high B $d2
  eco_connect $high Y [eco_new_net c1_carrier${carrier}_high]
  eco_connect $low  A $d1
  eco_connect $low  B $d0
  eco_connect $low  C $a2
  eco_connect $low  Y [eco_new_net c1_carrier${carrier}_low]
  eco_connect $both A [eco_pin_net $high Y]
  eco_connect $both B [eco_pin_net $low Y]
  eco_connect $both Y [eco_new_net c1_carrier${carrier}_data]
  eco_connect $keep A1 [eco_pin_net $pair Y]
  eco_connect $keep A2 [eco_pin_net $both Y]
  eco_connect $keep B  $a0
  eco_connect $keep Y  [eco_new_net c1_carrier${carrier}_keep]
  eco_connect $flip A [eco_pin_net $keep Y]
  eco_connect $flip Y [eco_new_net c1_carrier${carrier}_address]
  eco_connect $target D [eco_pin_net $flip Y]
}
