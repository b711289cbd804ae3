# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Run from the project root: gatesyn tools/synth.tcl icic_carrier|icic_top

set top [lindex $argv 0]
set out build/synth/$top
set kit $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first so that it sets the units (ps, fF) and is the primary Vt.
# The register file library is in ns and must come last.
foreach vt {LVT SLVT} {
  read_liberty [list \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib

read_lef [list \
  $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit/lef/fakeregfile_64x64.lef]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops are limited to DFFHQNx1-3, whose scan twins SDFHx1-3 are swapped in
# after the floorplan. DFFHQx4 has no scan twin. Clock gates come only from
# the RTL, since gating is not inferred, and the weakest drives are left out.
set_dont_use [list \
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* HB* \
  *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7*]

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count 8

# SLVT is priced at 1.2 times its LVT twin, which held it near 10% of the
# partition's cells for 2% more cells. At the default price it reached 28%.
set_layout_estimate -figures {leak_price 0.2}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL stays under its own name and polarity, so that
# sign-off can pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources [concat rtl/icic_pkg.sv [lsort [glob rtl/*.sv]]]
set sources [lsearch -all -inline -not -exact $sources rtl/icic_pkg.sv]
set sources [concat rtl/icic_pkg.sv $sources]

if {$top eq "icic_top"} {
  read_rtl -top $top -blackbox icic_carrier $sources
  set_reset_inputs rst_n
} else {
  read_rtl -top $top $sources
  set_reset_inputs rst
}

read_sdc -read_dir /opt/signoff constraints/${top}_flow.sdc

# Port budgets count from the mean arrival at the registers. A zero network
# latency keeps the estimated tree from being taken off every port path.
set_clock_latency 0 [all_clocks]

# The clock gates are instantiated through their wrapper and must stay as
# written, enabled or not.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist $out/synth.v
write_reference $out/reference.v
write_register_record $out/registers.tsv

report_results         > $out/results.rpt
report_cell_usage      > $out/cells.rpt
report_estimate        > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types     > $out/electrical.rpt
