# ============================================================================
# handoff.tcl : constraints of one mode on the signed-off netlist
# ============================================================================
set design   $::env(HANDOFF_DESIGN)
set out_dir  $::env(HANDOFF_DIR)
set mode     $::env(HANDOFF_MODE)
set block_views [expr {[info exists ::env(HANDOFF_BLOCK_VIEWS)] ? $::env(HANDOFF_BLOCK_VIEWS) : ""}]
set corners  {slow typical fast}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$block_views ne ""} {
  read_lef $block_views/icic_carrier.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Every corner is loaded, so that the reference register of each port budget
# is the one nearest the mean clock arrival at all three.
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib.gz] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  if {$block_views ne ""} {
    read_liberty -corner $corner $block_views/icic_carrier_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
# Both are the hand-off copies of what sign-off wrote, so the written file
# holds the reference registers of the netlist that is handed off.
read_verilog $out_dir/$design.v
link_design $design
foreach corner $corners {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode SDC sources the margins and the port budget helper. It is read
# with the tree marked as built, so the written file holds each budget's
# reference register and needs neither.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ${design}_$mode.sdc]
write_sdc $out_dir/${design}_$mode.sdc
