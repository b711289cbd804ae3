# ============================================================================
# settings.tcl : views, paths and settings of the top stages
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef
set build       $::env(TOP_BUILD)
set netlist     $::env(TOP_NETLIST)
set carrier_lef $::env(CARRIER_LEF)
set sdc_file    $::env(TOP_SDC)

set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $carrier_lef

# ----------------------------------------------------------------------------
# Timing views, slow corner
# ----------------------------------------------------------------------------
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# The partition is a black box until its timing view is written, so the
# paths into and out of it stay unconstrained until then.
if {[info exists ::env(CARRIER_LIB)] && [file exists $::env(CARRIER_LIB)]} {
  read_liberty $::env(CARRIER_LIB)
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set site_name        asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_L
set channel_limit    10.0
set signal_layers    M2-M7
set clock_layers     M4-M7
set pin_layer        M5
set layer_adjustment 0.20
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
