# ============================================================================
# settings.tcl : icic_carrier layout settings and stage helpers
# ============================================================================

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------
set design          icic_carrier
set flow_dir        [file dirname [file normalize [info script]]]
set root_dir        [file normalize $flow_dir/../..]
set build_dir       [expr {[info exists ::env(CARRIER_BUILD)] ? $::env(CARRIER_BUILD) : "$root_dir/build/carrier"}]
set netlist         [expr {[info exists ::env(CARRIER_NETLIST)] ? $::env(CARRIER_NETLIST) : "$root_dir/build/synth/icic_carrier/synth.v"}]
set sdc_file        [expr {[info exists ::env(CARRIER_SDC)] ? $::env(CARRIER_SDC) : "$root_dir/constraints/icic_carrier_flow.sdc"}]
set threads         8

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef       $platform_dir/lef/fakeregfile_64x64.lef
set macro_lib       $lib_dir/fakeregfile_64x64.lib
set vt_flavours     {LVT SLVT}
set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_L
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx1_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline's sites and rows come from one file of flow/outlines, chosen
# by the make variable OUTLINE. Release 1.1 froze 2072x654; release 1.0 was
# 2096x672.
set outline_file    [expr {[info exists ::env(CARRIER_OUTLINE)] ? $::env(CARRIER_OUTLINE) : "$root_dir/flow/outlines/2072x654.tcl"}]
source $outline_file
set core_margin     1.08
set macro_master    fakeregfile_64x64
set macro_halo_x    3.0
set macro_halo_y    1.08
set macro_spacing   0.072
set pin_layer_ns    M5
set pin_layer_we    M4

# ----------------------------------------------------------------------------
# Taps and power
# ----------------------------------------------------------------------------
set tap_distance    25
set rail_width      0.018
set rail_pitch      0.54
set strap5_width    0.12
set strap5_pitch    2.16
set strap5_offset   1.50
set strap6_width    0.288
set strap6_pitch    4.32
set strap6_offset   1.504
set macro5_pitch    1.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     8
set scan_map        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set min_layer       M2
set max_layer       M6
set top_strip       30.0
set place_density   0.70
set port_band       12.0
set setup_margin    0.0

# ----------------------------------------------------------------------------
# Clock tree and hold
# ----------------------------------------------------------------------------
set clock_min_layer   M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew        60
set clock_skew        30
set hold_margin       10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment  0.20
set fill_cells        [concat {*}[lmap flavour {L SL} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { expr {"${cell}_ASAP7_75t_$flavour"} }
}]]

# Extra options of the routed hold repair, which the router's own settings
# in CARRIER_HOOKS give under CARRIER_AREA_RECOVERY=1. Release 1.2 ran
# without them.
set routed_hold_options {}
if {[info exists ::env(CARRIER_HOOKS)]} {
  source $::env(CARRIER_HOOKS)
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
proc read_kit {{corners {SS}}} {
  global tech_lef cell_lefs macro_lef lib_dir vt_flavours macro_lib dont_use threads
  set_thread_count $threads
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $macro_lef

  # One session times one corner unless the stage asks for more.
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set files {}
    foreach vt $vt_flavours {
      foreach group {AO INVBUF OA SIMPLE} {
        lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
      }
      lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    lappend files $macro_lib
    foreach lib $files {
      if {[llength $corners] > 1} {
        read_liberty -corner [string tolower $corner] $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc open_stage {name {corners {SS}} {tree_built 0}} {
  global build_dir sdc_file platform_dir dont_use
  read_kit $corners
  read_db $build_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# The abstract blocks every layer that the partition uses. Along the west and
# east edges the partition leaves M6 to its supply straps, which are pins, so
# its M6 blockage is cut back to the part between those strips.
proc write_abstract {path} {
  global top_strip
  write_abstract_lef -bloat_occupied_layers $path
  set file [open $path]
  set text [read $file]
  close $file
  set blockage [string first "  OBS" $text]
  set pattern {(\n\s*LAYER M6 ;\n\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)}
  if {$blockage < 0 || ![regexp -start $blockage $pattern $text -> head x0 y0 x1 y1 tail]} {
    error "abstract: no M6 blockage in $path"
  }
  set rect [format "%s%.3f %s %.3f %s%s" $head [expr {$x0 + $top_strip}] $y0 [expr {$x1 - $top_strip}] $y1 $tail]
  regsub -start $blockage $pattern $text [string map {\\ \\\\ & \\&} $rect] text
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}
