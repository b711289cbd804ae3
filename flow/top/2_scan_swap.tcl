# ============================================================================
# 2_scan_swap.tcl : plain flops to scan flops
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set db    [ord::get_db]

# The reset synchronizer stays out of the chains, so no chain can start or end
# on a flop that samples rst_n.
set keep_out_pattern {^u_reset_sync[./]}

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The kit's scan flop has QN only, like the plain flop it replaces, so the
# data pins map one to one and SI is left open until the chains are stitched.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} { continue }
  set name [$inst getName]
  if {[regexp $keep_out_pattern $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept kept out of the chains"

save_stage 2_scan_swap
