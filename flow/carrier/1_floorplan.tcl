# ============================================================================
# 1_floorplan.tcl : icic_carrier outline, macro column and pins
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site_db [$lib findSite $site]] ne "NULL"} { break }
}
set site_width [expr {[$site_db getWidth] / double($dbu)}]
set row_height [expr {[$site_db getHeight] / double($dbu)}]
set die_width  [expr {$core_sites * $site_width + 2 * $core_margin}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Sample-buffer column
# ----------------------------------------------------------------------------
# The column stands on the north-south axis. Buffers 0 and 1 hold lanes 0 to 7
# and face west (R0), buffers 2 and 3 hold lanes 8 to 15 and face east (MY).
# Sides alternate up the column to spread each side's pins over its height.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    regexp {u_sample_buffer(\d)} [$inst getName] -> index
    lappend macros [list $index $inst]
  }
}
if {[llength $macros] != 4} {
  error "expected 4 sample-buffer macros, found [llength $macros]"
}

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width     [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height    [expr {[$macro_master_db getHeight] / double($dbu)}]
set column_sites    [expr {round(($die_width / 2 - $macro_width / 2 - $core_margin) / $site_width)}]
set column_x        [expr {$core_margin + $column_sites * $site_width}]

# The macros are stacked a whole number of M4 pitches apart, so that every
# pin is on a track, and at least the wide-metal spacing of M4 apart, since
# their M4 obstructions cover nearly the whole macro.
set m4_pitch        [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set column_step     [expr {ceil(($macro_height + $macro_spacing) / $m4_pitch - 1e-6) * $m4_pitch}]
set column_height   [expr {3 * $column_step + $macro_height}]

# The column is centred on the nearest row that puts the pins on M4 tracks.
set m4_grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [lindex [$m4_grid getGridY] 0]
set pin_box   [[lindex [[$macro_master_db findMTerm "rdata_out\[0\]"] getMPins] 0] getBBox]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centre    [expr {round(($die_height - $column_height) / 2 / $row_height - $core_margin / $row_height)}]
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
  set column_row [expr {$centre + $step}]
  set row_y [expr {round(($core_margin + $column_row * $row_height) * $dbu)}]
  if {($row_y + $pin_y - $m4_offset) % round($m4_pitch * $dbu) == 0} { break }
}
set column_y        [expr {$core_margin + $column_row * $row_height}]

set slot 0
foreach index {0 2 1 3} {
  set inst [lindex [lsearch -inline -index 0 $macros $index] 1]
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list $column_x [expr {$column_y + $slot * $column_step}]]
  $inst setPlacementStatus FIRM
  incr slot
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bits {name first last} {
  set result {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend result "$name\[$i\]"
  }
  return $result
}

# Spread ports evenly over [from, to] of one edge, west to east or south to
# north, each on the nearest track of its layer.
proc place_edge {ports edge layer from to} {
  global die_width die_height dbu
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch  [expr {[$tech_layer getPitch] / double($dbu)}]
  set offset [expr {[$tech_layer getOffset] / double($dbu)}]
  set count  [llength $ports]
  set step   [expr {($to - $from) / double($count)}]
  set i 0
  foreach port $ports {
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# South: samples by lane, configuration and control in the middle
set south [concat \
  [bits sample_data 0 127] \
  config_valid [bits config_address 0 3] [bits config_data 0 83] \
  [bits scan_in 0 3] [bits scan_out 0 3] \
  sample_valid rst clk scan_en \
  [bits scan_in 4 7] [bits scan_out 4 7] \
  [bits config_data 84 167] \
  [bits sample_data 128 255]]

# North: soft and hard rails of each lane together, valid in the middle
set north {}
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane == 8} { lappend north result_valid }
  lappend north {*}[bits result_soft [expr {20 * $lane}] [expr {20 * $lane + 19}]]
  lappend north {*}[bits result_hard [expr {6 * $lane}] [expr {6 * $lane + 5}]]
}

# West and east: an output faces the neighbour's input at the same height
set west [list west_out_valid west_in_valid]
set east [list east_in_valid east_out_valid]
for {set bit 0} {$bit < 96} {incr bit} {
  lappend west "west_out_dec\[$bit\]" "west_in_dec\[$bit\]"
  lappend east "east_in_dec\[$bit\]" "east_out_dec\[$bit\]"
}

set edge_keep 2.0
place_edge $south south $pin_layer_ns $edge_keep [expr {$die_width - $edge_keep}]
place_edge $north north $pin_layer_ns $edge_keep [expr {$die_width - $edge_keep}]

# The top's deskew macros stand upright in the vertical channels, two beside
# the lower part of each edge and two beside the upper part, with their pins
# toward the partition. The exchange pins keep to the band between them.
set exchange_keep [expr {2 * $column_step + 3.0}]
set exchange_low  $exchange_keep
set exchange_high [expr {$die_height - $exchange_keep}]
place_edge $west  west  $pin_layer_we $exchange_low $exchange_high
place_edge $east  east  $pin_layer_we $exchange_low $exchange_high

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

save_stage 1_floorplan
