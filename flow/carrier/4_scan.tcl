# ============================================================================
# 4_scan.tcl : icic_carrier scan flop swap
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

open_stage 3_power
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap to scan flops
# ----------------------------------------------------------------------------
# SDFH has no Q pin, only QN, and its QN has the same polarity as DFFHQN's,
# so the functional netlist is kept pin for pin. SI stays open until the
# chains are stitched after global placement.
set enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x\d)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
    continue
  }
  if {![dict exists $scan_map $kind]} {
    lappend skipped [$inst getName]
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_map $kind]_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan flops: $swapped"
if {[llength $skipped] > 0} {
  error "flops without a scan equivalent: [lrange $skipped 0 9]"
}

save_stage 4_scan
