# ============================================================================
# top.tcl : change C1 at the top, a step write of 15 leaves as a freeze
# ============================================================================
# The handover's configuration register takes address 5 (freeze) where the
# stage holds a write to address 4 (step exponent) with data 15. Address 4
# and 5 differ in bit 0 only, and bit 0 of the data is already 1:
#   config_address[0]' = a0 | (~a3 & ~a1 & a2 & d3 & d2 & d1 & d0)
# with a and d the stage's address and data, which the D inputs of the
# configuration registers carry in true polarity beside them under the
# partition. a3 comes the length of the die from the stage and arrives last,
# so it enters the last gate. Each carrier takes its gates from one cluster:
#   high = NAND2(d3, d2)     low = NAND3(d1, d0, a2)     term = NOR3(a1, high, low)
#   off  = INV(term)         clear = INV(a0)             D' = OAI21(a3, off, clear)

foreach carrier {1 2 3 4} {
  set prefix u_handover$carrier
  set address [lmap bit {0 1 2 3} { eco_inst "$prefix.config_address\\\[$bit\\\]\$_DFF_P_" }]
  set data    [lmap bit {0 1 2 3} { eco_inst "$prefix.config_data\\\[$bit\\\]\$_DFF_P_" }]
  lassign [lmap register $address { eco_pin_net $register D }] a0 a1 a2 a3
  lassign [lmap register $data    { eco_pin_net $register D }] d0 d1 d2 d3
  set target [lindex $address 0]

  lassign [eco_middle [concat $address $data]] x y
  lassign [spare_group {NAND2x1 NAND3x1 NOR3x1 INVx2 INVx2 OAI21x1} $x $y] high low term clear off last

  eco_connect $high A $d3
  eco_connect $high B $d2
  eco_connect $high Y [eco_new_net c1_carrier${carrier}_high]
  eco_connect $low  A $d1
  eco_connect $low  B $d0
  eco_connect $low  C $a2
  eco_connect $low  Y [eco_new_net c1_carrier${carrier}_low]
  eco_connect $term A [eco_pin_net $high Y]
  eco_connect $term B [eco_pin_net $low Y]
  eco_connect $term C $a1
  eco_connect $term Y [eco_new_net c1_carrier${carrier}_term]
  eco_connect $off  A [eco_pin_net $term Y]
  eco_connect $off  Y [eco_new_net c1_carrier${carrier}_off]
  eco_connect $clear A $a0
  eco_connect $clear Y [eco_new_net c1_carrier${carrier}_clear]
  eco_connect $last A1 $a3
  eco_connect $last A2 [eco_pin_net $off Y]
  eco_connect $last B  [eco_pin_net $clear Y]
  eco_connect $last Y  [eco_new_net c1_carrier${carrier}_address]
  eco_connect $target D [eco_pin_net $last Y]
}
