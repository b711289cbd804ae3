# ============================================================================
# 1_floorplan.tcl : die, partitions, deskew macros and pins of icic_top
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_verilog $netlist
link_design icic_top
read_sdc $sdc_file
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ----------------------------------------------------------------------------
# Partitions and die
# ----------------------------------------------------------------------------
# The partitions are found by their master's class and ordered by the carrier
# number in the instance name, which runs west to east.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ne "fakeregfile_64x64"} {
    if {[regexp {carrier([0-9]+)$} [$inst getName] -> number]} {
      lappend partitions [list $number $inst]
    }
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}

set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} { break }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Every channel is a whole number of sites wide and of rows high, and never
# wider than the limit.
set channel_x [expr {floor($channel_limit / $site_width) * $site_width}]
set channel_y [expr {floor($channel_limit / $row_height) * $row_height}]

# The partitions stand at a whole number of sites and of M5 pitches from the
# die edge, so that their pins lie on the top's tracks. Placed 9.990 um
# apart, three of the four had their pins between the top's M5 tracks, and
# the router found no way into 3,950 of their pins.
set m5_pitch [[$tech findLayer M5] getPitch]
set site_dbu [$site getWidth]
set a $m5_pitch
set b $site_dbu
while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
set pitch_grid [um [expr {$m5_pitch * $site_dbu / $a}]]
set partition_pitch [expr {floor(($partition_width + $channel_x) / $pitch_grid) * $pitch_grid}]
set channel_x       [expr {floor($channel_x / $pitch_grid) * $pitch_grid}]

set die_width  [expr {$partition_width + 3 * $partition_pitch + 2 * $channel_x}]
set die_height [expr {$partition_height + 2 * $channel_y}]

# The rows stop one row short of the south and north die edges. A rail on
# the die edge got no via up to the grid, and sign-off read 185.6 mV of
# drop on the cells of the top row.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
                     -site $site_name
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, channels %.3f (x) %.3f (y) um" \
  $die_width $die_height [expr {$die_width / $die_height}] $channel_x $channel_y]

set partition_x {}
foreach entry $partitions {
  lassign $entry number inst
  set x [expr {$channel_x + ($number - 1) * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $channel_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partition_x $x
}

# The exchange pins on the partitions' west and east edges lie on the
# partition's own M4 tracks, which start 6 nm above the top's because the
# south channel (9.990 um) is no whole number of M4 pitches. With the stock
# grid the router found no access point for 1,358 of them (DRT-0073), so the
# top's M4 tracks are moved onto the partition's.
set m4_layer  [$tech findLayer M4]
set m4_grid   [$block findTrackGrid $m4_layer]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set m4_offset [expr {($m4_origin + [ord::microns_to_dbu $channel_y]) % $m4_step}]
lassign [$m4_grid getGridPatternX 0] m4_x_origin m4_x_count m4_x_step
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [um $m4_x_origin] -x_pitch [um $m4_x_step] \
               -y_offset [um $m4_offset]   -y_pitch [um $m4_step]

# ----------------------------------------------------------------------------
# Deskew macros
# ----------------------------------------------------------------------------
# The macros stand upright in the vertical channels with their pins toward
# the partition of their carrier. Banks 0 and 1 of carrier N are in the
# channel west of partition N and banks 2 and 3 in the channel east of it, so
# each bank is beside the half of the partition that takes its lanes. Banks 0
# and 2 stand in the lower part of the channel with their data pins at their
# south end, and their buses run down the channel to the input and handover
# registers. Banks 1 and 3 stand in the upper part with their data pins at
# their north end, and their buses cross the north channel and the partition
# on M7. The partition's exchange pins lie in the band between. The macros
# keep to the partition's height, because the corners of the south and north
# channels carry the channels' own wires and the buses that leave the macros.
# With the outer macros at the die edge, both had to cross them on M6 alone.
# Turned macros cannot be used: their M4 pins then lie in one row along the
# layer, 0.096 um apart, where a via with its minimum-area metal needs 0.108.
set macro_master [[ord::get_db] findMaster fakeregfile_64x64]
set macro_width  [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $macro_master} {
    if {![regexp {deskew([0-9]+)_bank([0-9]+)} [$inst getName] -> carrier bank]} {
      error "floorplan: [$inst getName] names no carrier and bank"
    }
    lappend macros [list $carrier $bank $inst]
  }
}
if {[llength $macros] != 16} {
  error "floorplan: expected 16 deskew macros, found [llength $macros]"
}

# Channel k lies west of partition k + 1, so channel 0 is the west edge
# channel and channel 4 the east one.
set channel_left {}
for {set k 0} {$k <= 4} {incr k} {
  lappend channel_left [expr {$k == 0 ? 0.0 : [lindex $partition_x [expr {$k - 1}]] + $partition_width}]
}

# Macros are stacked a whole number of M4 pitches apart and at least the
# wide-metal spacing of M4, since their M4 obstructions fill the macro. The
# back of each macro keeps two sites from the partition or die edge behind it.
set m4_step_um  [um $m4_step]
set macro_step  [expr {ceil(($macro_height + 0.072) / $m4_step_um - 1e-6) * $m4_step_um}]
set back_gap    [expr {2 * $site_width}]
set bottom      $channel_y
set top         [expr {$channel_y + $partition_height - $macro_height}]

set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_offset [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_offset}]

foreach entry $macros {
  lassign $entry carrier bank inst
  set east_side [expr {$bank >= 2}]
  set upper     [expr {$bank % 2}]
  set channel   [expr {$carrier - 1 + $east_side}]
  set left      [lindex $channel_left $channel]
  set right     [expr {$channel == 4 ? $die_width : [lindex $partition_x $channel]}]

  # In a channel between two partitions the western carrier's bank takes the
  # slot nearer the die edge.
  set inner [expr {$channel > 0 && $channel < 4 && !$east_side}]
  if {$east_side} {
    set x [expr {$right - $back_gap - $macro_width}]
    set orientation [expr {$upper ? "MX" : "R0"}]
  } else {
    set x [expr {$left + $back_gap}]
    set orientation [expr {$upper ? "R180" : "MY"}]
  }
  if {$upper} {
    set y [expr {$top - $inner * $macro_step}]
  } else {
    set y [expr {$bottom + $inner * $macro_step}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  # The pins are moved onto the top's M4 tracks, inward from the channel's
  # ends, and their edge onto an M5 track, toward the partition that they
  # face, so that the gap behind the macro stays as set.
  set pin_box [[$inst findITerm "rdata_out\[0\]"] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set rise    [expr {($m4_offset - $pin_y) % $m4_step}]
  if {$upper && $rise != 0} { set rise [expr {$rise - $m4_step}] }
  set shift   [expr {($m5_offset - $pin_x) % $m5_pitch}]
  if {$east_side && $shift != 0} { set shift [expr {$shift - $m5_pitch}] }
  lassign [$inst getLocation] origin_x origin_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$origin_x + $shift}] [expr {$origin_y + $rise}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each port is placed on the free track of the pin layer nearest to the pin
# that it feeds or is fed by: equalizer data under the partition's sample
# pins, results over its result pins, chain ends beside its chain pins. The
# top's wires then run straight across the channels.
set pin_layer_db [$tech findLayer $pin_layer]
set pin_tracks   [[$block findTrackGrid $pin_layer_db] getGridX]
set track_offset [um [lindex $pin_tracks 0]]
set track_pitch  [um [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]]
set pin_spacing  2
array set used_tracks {}

proc instance_pin_x {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "floorplan: [$inst getName] has no pin $pin" }
  set box [$iterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc place_port {port edge x} {
  global track_pitch track_offset pin_spacing used_tracks die_width die_height pin_layer
  set track [expr {int(round(($x - $track_offset) / $track_pitch))}]
  set last  [expr {int(floor(($die_width - $track_offset) / $track_pitch)) - 1}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {$candidate < 1 || $candidate > $last} { continue }
      set free 1
      for {set near [expr {$candidate - $pin_spacing + 1}]} {$near < $candidate + $pin_spacing} {incr near} {
        if {[info exists used_tracks($edge,$near)]} { set free 0; break }
      }
      if {$free} {
        set used_tracks($edge,$candidate) 1
        set pin_x [expr {$track_offset + $candidate * $track_pitch}]
        set pin_y [expr {$edge eq "south" ? 0 : $die_height}]
        place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $pin_y] -force_to_die_boundary
        return
      }
    }
  }
  error "floorplan: no free track for $port"
}

# equalizer inputs under their partition, results above it
foreach entry $partitions {
  lassign $entry number inst
  foreach bit [lsort -integer [lmap port [get_ports eq${number}_data*] {regsub {.*\[([0-9]+)\]} [get_name $port] {\1}}]] {
    place_port "eq${number}_data\[$bit\]" south [instance_pin_x $inst "sample_data\[$bit\]"]
  }
  place_port eq${number}_valid  south [instance_pin_x $inst sample_valid]
  place_port eq${number}_packet south [instance_pin_x $inst config_valid]

  foreach group {soft hard} {
    foreach port [get_ports fec${number}_${group}*] {
      set bit [regsub {.*\[([0-9]+)\]} [get_name $port] {\1}]
      place_port [get_name $port] north [instance_pin_x $inst "result_${group}\[$bit\]"]
    }
  }
  place_port fec${number}_valid north [instance_pin_x $inst result_valid]

  # partition chains pass straight through
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {8 * ($number - 1) + $chain}]
    place_port "scan_in\[$bit\]"  south [instance_pin_x $inst "scan_in\[$chain\]"]
    place_port "scan_out\[$bit\]" south [instance_pin_x $inst "scan_out\[$chain\]"]
  }

  # The top's chain N-1 is stitched over the logic of carrier N, so its ends
  # sit beside that partition's own chain pins.
  set top_bit [expr {31 + $number}]
  place_port "scan_in\[$top_bit\]"  south [expr {[instance_pin_x $inst "scan_in\[0\]"] - 2.0}]
  place_port "scan_out\[$top_bit\]" south [expr {[instance_pin_x $inst "scan_out\[7\]"] + 2.0}]
}

# Clock, reset and test controls enter at the middle of the south edge, under
# the centre channel, where the clock multiplexer and reset synchronizer feed
# all four partitions at equal distance.
set middle [expr {$die_width / 2}]
set offset 0.0
foreach port {clk scan_clk test_mode rst_n scan_en} {
  place_port $port south [expr {$middle + $offset}]
  set offset [expr {$offset >= 0 ? -($offset + 0.5) : -$offset + 0.5}]
}

foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [get_name $port] has no place"
  }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Rows are cut around the partitions and macros with no halo, since a halo
# would take a large share of a 10 um channel. Pieces narrower than 2 um, such
# as those between two macros, are dropped.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width 2.0

save_stage 1_floorplan
