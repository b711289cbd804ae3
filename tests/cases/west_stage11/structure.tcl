# ============================================================================
# structure.tcl : tie-off and fanout of carrier 1's west window
# ============================================================================
# The self-test sets CARRIER and CONE_EXIT to an instance and a FIR that
# must fail.
set carrier   [expr {[info exists ::env(CARRIER)] ? $::env(CARRIER) : "u_carrier1"}]
set cone_exit [expr {[info exists ::env(CONE_EXIT)] ? $::env(CONE_EXIT) : "u_fir_west"}]
set out       $::env(PROOF_OUT)

# ----------------------------------------------------------------------------
# Top, with its hierarchy kept
# ----------------------------------------------------------------------------
set rtl    $::env(RTL_DIR)
set models $::env(MODELS_DIR)
set files [list $models/asap7_icg.sv $models/fakeregfile_64x64.sv \
  $rtl/icic_pkg.sv $rtl/icic_sram_64x64.sv $rtl/icic_clock_gate.sv \
  $rtl/icic_clock_mux.sv $rtl/icic_reset_sync.sv \
  {*}[lsort [glob $rtl/icic_carrier*.sv]] {*}[lsort [glob $rtl/icic_top*.sv]]]

yosys read_slang --keep-hierarchy --top icic_top {*}$files
yosys hierarchy -top icic_top

# ----------------------------------------------------------------------------
# West exchange inputs of the carrier
# ----------------------------------------------------------------------------
# Purging the named wires leaves a tied port connected to its constant.
yosys cd icic_top
yosys opt_clean -purge
yosys tee -q -o $out/$carrier.dump dump $carrier
yosys cd ..

set handle [open $out/$carrier.dump]
set dump [read $handle]
close $handle
foreach {port width} {west_in_valid 1 west_in_dec 96} {
  if {![regexp "connect \\\\$port $width'(0+)\n" $dump -> bits] || [string length $bits] != $width} {
    error "$carrier.$port is not tied to zero"
  }
  yosys log "PASS  $carrier.$port is tied to $width'0"
}

# ----------------------------------------------------------------------------
# Fanout of the west window inside the carrier
# ----------------------------------------------------------------------------
# Nets are split to bits, so a tap bus shared by both FIRs counts per group.
# The window and the west LMS and tap groups may feed only each other and
# the west FIR, whose clear selects make its sums ignore the taps.
yosys cd "icic_carrier\$icic_top.$carrier"
yosys splitnets
yosys opt_clean

set cone {u_window_west g_group?0?.u_lms g_group?0?.u_taps g_group?2?.u_lms g_group?2?.u_taps}

yosys select -set cone {*}$cone
yosys select -assert-count 5 @cone
yosys select -assert-none @cone %co2 @cone %d $cone_exit %d t:* %i
yosys select -assert-none @cone %co1 o:* %i
yosys log "PASS  the west window reaches the ports only through $cone_exit"

# The west FIR's selects come from the west window alone.
yosys select -assert-none w:west_fir_select* %ci1 u_window_west %d t:* %i
yosys select -assert-none w:west_fir_select* %co1 u_fir_west %d t:* %i
yosys select -assert-count $::env(FIR_SELECT_BITS) u_fir_west %ci1:+\[select\] w:west_fir_select* %i
yosys log "PASS  u_fir_west reads its selects from u_window_west alone"
