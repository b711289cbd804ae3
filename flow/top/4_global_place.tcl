# ============================================================================
# 4_global_place.tcl : global placement and scan stitching
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_power

set place_density 0.70
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Datapath registers
# ----------------------------------------------------------------------------
# Each carrier's input register and its sample and configuration handover
# registers are placed here bit by bit under the partition pin that the bit
# feeds, and fixed: the input register in the six lowest rows over
# its eqN pins, the handover registers in the six rows under the partition.
# Left to the placer, these registers spread into the vertical channels, away
# from the pins that they serve.
set site      [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step  [$site getHeight]
set tap_cell  [[ord::get_db] findMaster $tap_master]

array set row_orient {}
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
array set row_taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    lassign [$inst getLocation] x y
    lappend row_taps($y) $x
  }
}

proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Bits are dealt to the rows in turn in the order of their pins, and each row
# is filled from west to east around its taps.
proc place_bank {entries first_row row_count} {
  global site_step row_step row_orient row_taps tap_cell
  set tap_width [$tap_cell getWidth]
  array set cursor {}
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry target inst
    set y     [expr {($first_row + $index % $row_count) * $row_step}]
    set width [[$inst getMaster] getWidth]
    set x     [expr {($target - $width / 2) / $site_step * $site_step}]
    if {[info exists cursor($y)]} { set x [expr {max($x, $cursor($y))}] }
    if {[info exists row_taps($y)]} {
      foreach tap [lsort -integer $row_taps($y)] {
        if {$x < $tap + $tap_width && $tap < $x + $width} { set x [expr {$tap + $tap_width}] }
      }
    }
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor($y) [expr {$x + $width}]
    incr index
  }
}

set register_rows 6
set fixed 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "icic_carrier"} { continue }
  regexp {carrier([0-9]+)$} [$partition getName] -> number
  set input_bank    {}
  set handover_bank {}
  foreach inst [$block getInsts] {
    if {![regexp "^u_(input|handover)$number\\.(\[a-z_\]+)\\\\\\\[(\[0-9\]+)\\\\\\\]" [$inst getName] -> module field bit]} {
      continue
    }
    switch $field {
      input_data     { lappend input_bank    [list [pin_center $partition "sample_data\[$bit\]"] $inst] }
      sample_data    { lappend handover_bank [list [pin_center $partition "sample_data\[$bit\]"] $inst] }
      config_data    -
      config_address { lappend handover_bank [list [pin_center $partition "${field}\[$bit\]"] $inst] }
    }
  }

  # The row that touches the partition is taken out by the tap halo.
  set halo_row [expr {[[$partition getBBox] yMin] / $row_step - 1}]
  place_bank $input_bank 1 $register_rows
  place_bank $handover_bank [expr {$halo_row - $register_rows}] $register_rows
  incr fixed [expr {[llength $input_bank] + [llength $handover_bank]}]
}
puts "global_place: $fixed datapath registers fixed under their pins"

# ----------------------------------------------------------------------------
# Exchange bands
# ----------------------------------------------------------------------------
# Between its lower and upper macros each vertical channel holds only the
# exchange registers of the two partitions beside it, in a fence. Any other
# logic there has to reach the south channel past the lower macros, whose own
# buses fill the channel, and the first global route with the band open
# overflowed there by up to 450%. The bands of the edge channels stay empty.
set partition_boxes {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] eq "icic_carrier"} {
    regexp {carrier([0-9]+)$} [$partition getName] -> number
    lappend partition_boxes [list $number [$partition getBBox]]
  }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set die         [$block getDieArea]
set die_middle  [expr {([$die yMin] + [$die yMax]) / 2}]

for {set channel 0} {$channel <= 4} {incr channel} {
  set left  [expr {$channel == 0 ? [$die xMin] : [[lindex $partition_boxes [expr {$channel - 1}] 1] xMax]}]
  set right [expr {$channel == 4 ? [$die xMax] : [[lindex $partition_boxes $channel 1] xMin]}]
  set low   [$die yMin]
  set high  [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { continue }
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} { continue }
    if {[$box yMax] < $die_middle} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }

  # The edge bands hold taps, which a hard blockage would count as misplaced.
  if {$channel == 0 || $channel == 4} {
    set blockage [odb::dbBlockage_create $block $left $low $right $high]
    $blockage setSoft
    continue
  }
  set region [odb::dbRegion_create $block exchange_band_$channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $low $right $high
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_exchange${channel}[expr {$channel + 1}].*" [$inst getName]] ||
        [string match "u_exchange[expr {$channel + 1}]${channel}.*" [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "global_place: exchange band %d, %.1f to %.1f um, %d cells" \
    $channel [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $members]
}

# ----------------------------------------------------------------------------
# Packet queues
# ----------------------------------------------------------------------------
# The south channel cannot hold all of the top's logic, since the macros now
# fill most of the vertical channels. The entries of each carrier's packet
# queue, with the head multiplexer that reads them, stand in the north channel
# over their partition. Their data comes from registers and the head goes to
# the handover register, and M7 crosses the partition in about 40 ps. Left to
# the placer, the flops of one entry spread over both channels, and the
# entry's clock gate then drove a branch across the partition. The tags stay
# in the south channel with the queue's control, since the release index is
# compared with them on the way to the pop, and the one-hot head select that
# drives the multiplexer stands with the entries. The multiplexer's cells
# lost the queue's name in synthesis, so they are found as the cells whose
# every input is driven from the entries, the head select or cells already
# found.
proc sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

foreach entry $partition_boxes {
  lassign $entry number box
  array unset member
  array unset driver_ok
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "u_queue${number}.*" $name] || ![sequential $inst]} { continue }
    if {([string match "*gen_entry*" $name] && ![string match "*.tag*" $name] &&
         ![string match "*u_tag_gate*" $name]) || [string match "*head_select*" $name]} {
      set member($name) 1
      set driver_ok($name) 1
    }
  }
  set flops [array size member]

  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[info exists member([$inst getName])] || [sequential $inst]} { continue }
      if {[[$inst getMaster] getType] ne "CORE"} { continue }
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
        }
        if {$driver eq "" || ![info exists driver_ok($driver)]} { set inside 0; break }
        incr inputs
      }
      if {$inside && $inputs > 0} {
        set member([$inst getName]) 1
        set driver_ok([$inst getName]) 1
        set grown 1
      }
    }
  }

  set region [odb::dbRegion_create $block queue_$number]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [$die yMax]
  foreach name [array names member] {
    $region addInst [$block findInst $name]
  }
  puts "global_place: queue $number, $flops entry registers and [expr {[array size member] - $flops}] cells behind them in the north channel"

  # The queue's other registers, the read pointer among them, are held in
  # the south channel under their partition. The multiplexer's load pulled
  # the read pointer toward the north channel, and the pop, which runs from
  # the read pointer back to it, then crossed the partition twice.
  set control [odb::dbRegion_create $block queue_control_$number]
  $control setRegionType INCLUSIVE
  odb::dbBox_create $control [$box xMin] [$die yMin] [$box xMax] [$box yMin]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[sequential $inst] && ![info exists member($name)] && [string match "u_queue${number}.*" $name]} {
      $control addInst $inst
    }
  }

  # The carrier's deskew control and release copy drive the pop, and are
  # held under the middle three fifths of their partition. Left free, they
  # were placed under another partition (-380.8 ps placed). Held under the
  # whole partition, they crowded the south channel's corners with the
  # release buses and the macros' buses, where detailed routing left 1,482
  # violations.
  set inset   [expr {[$box dx] / 5}]
  set release [odb::dbRegion_create $block release_$number]
  $release setRegionType INCLUSIVE
  odb::dbBox_create $release [expr {[$box xMin] + $inset}] [$die yMin] [expr {[$box xMax] - $inset}] [$box yMin]
  foreach inst [$block getInsts] {
    if {[sequential $inst] && [string match "u_deskew_control${number}.*" [$inst getName]]} {
      $release addInst $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Registers of a placed seed
# ----------------------------------------------------------------------------
# With TOP_SEED_DEF set to a placed top, every register and clock gate found
# there by name is put at its place and held, and the passes below place
# only the logic between them. A revision laid out in the base's floorplan
# seeds from the base's placed top: left to itself, the placer moved the
# crowded places of a revision whose netlist differs in a few gates from one
# channel mouth to another. A seed from another outline is mapped into this
# one. Across the die, a place over a partition in the seed keeps its share
# of the partition's width and a place in a channel its distance from the
# partition to its west. Up the die, the south channel and the lower macro
# stacks keep their height, and the upper stacks and the north channel keep
# their distance from the partitions' north edge. Registers in the seed's
# exchange bands are left to the placer inside their fences. The base of
# release 1.1 seeds from the placed top of release 1.0.
if {[info exists ::env(TOP_SEED_DEF)] && $::env(TOP_SEED_DEF) ne ""} {
  set seed_file [open $::env(TOP_SEED_DEF)]
  set in_components 0
  array unset seed
  set seed_partitions {}
  while {[gets $seed_file line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> sx0 sy0 seed_width seed_height]} { continue }
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} { break }
    if {$in_components && [regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
      if {$master eq "icic_carrier"} { lappend seed_partitions [list $x $y] }
      set seed([string map {\\ {}} $name]) [list $x $y $orient]
    }
  }
  close $seed_file

  # seed geometry: partitions in a row at equal pitch, channels at both ends
  set seed_partitions [lsort -integer -index 0 $seed_partitions]
  lassign [lindex $seed_partitions 0] seed_channel_x seed_low
  set seed_pitch  [expr {[lindex $seed_partitions 1 0] - $seed_channel_x}]
  set seed_part_w [expr {$seed_width - 3 * $seed_pitch - 2 * $seed_channel_x}]
  set seed_high   [expr {$seed_height - $seed_low}]
  set low    [[lindex $partition_boxes 0 1] yMin]
  set high   [[lindex $partition_boxes 0 1] yMax]
  set same   [expr {$seed_width == [$die dx] && $seed_height == [$die dy]}]
  set stack  0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [[$inst getBBox] yMax] < $die_middle} {
      set stack [expr {max($stack, [[$inst getBBox] yMax] - $low)}]
    }
  }

  proc map_x {x} {
    global seed_channel_x seed_pitch seed_part_w partition_boxes
    set index [expr {max(0, min(3, int(floor(double($x - $seed_channel_x) / $seed_pitch))))}]
    set seed_left [expr {$seed_channel_x + $index * $seed_pitch}]
    set box [lindex $partition_boxes $index 1]
    if {$x < $seed_left} { return [expr {$x - $seed_left + [$box xMin]}] }
    if {$x <= $seed_left + $seed_part_w} {
      return [expr {[$box xMin] + round(double($x - $seed_left) * [$box dx] / $seed_part_w)}]
    }
    return [expr {$x - $seed_left - $seed_part_w + [$box xMax]}]
  }

  proc map_y {y} {
    global seed_low seed_high low high stack same
    if {$same || $y < $seed_low + $stack} { return $y }
    if {$y > $seed_high - $stack} { return [expr {$y - $seed_high + $high}] }
    return ""
  }

  # Mapped registers are legalized row by row west to east, around the taps
  # and the banks already held.
  set core [$block getCoreArea]
  array unset taken
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || ![string match CORE* [[$inst getMaster] getType]]} { continue }
    lassign [$inst getLocation] x y
    lappend taken($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
  set requests {}
  set seeded 0
  set missing 0
  set banded 0
  foreach inst [$block getInsts] {
    if {![sequential $inst] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} { continue }
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists seed($name)]} { incr missing; continue }
    lassign $seed($name) x y orient
    set y [map_y $y]
    if {$y eq ""} { incr banded; continue }
    set x [map_x $x]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_step)}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_step) * $row_step}]
    set x [expr {max($x, [$core xMin]) / $site_step * $site_step}]
    lappend requests [list $y $x $inst [dict get {N R0 S R180 FN MY FS MX} $orient]]
  }
  set moved 0
  foreach request [lsort -integer -index 1 $requests] {
    lassign $request y x inst seed_orient
    set width [[$inst getMaster] getWidth]
    set start $x
    set clear 0
    while {!$clear} {
      set clear 1
      if {[info exists taken($y)]} {
        foreach span $taken($y) {
          lassign $span a b
          if {$x < $b && $a < $x + $width} { set x $b; set clear 0 }
        }
      }
    }
    if {$x != $start} { incr moved }
    $inst setOrient [expr {$same ? $seed_orient : $row_orient($y)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list $x [expr {$x + $width}]]
    incr seeded
  }
  puts "global_place: $seeded registers held at the seed's places ($moved moved along their row), $banded in the seed's exchange bands and $missing not found there left to the placer"
}

# ----------------------------------------------------------------------------
# Logic of a placed seed
# ----------------------------------------------------------------------------
# With TOP_PLACE_SEED set, the gates whose fan-in cones the placed top held
# are held at the places they had there (scripts/place_seed.py), and every
# other gate starts at the median place of the placed pins that it joins,
# which keeps it beside its registers when a long net such as the release
# index also reaches across the die. The placer then places only these gates,
# from those starts, and the held gates are freed for legalization. Left to
# the placer, a netlist that differed in the deskew's 24 registers and their
# gates took the top from 76 to 643 of overflow with every register held.
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set held_gates {}
set start_options {}
if {[info exists ::env(TOP_PLACE_SEED)] && $::env(TOP_PLACE_SEED) ne ""} {
  set places_file [open $::env(TOP_PLACE_SEED)]
  while {[gets $places_file line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} { continue }
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held_gates $inst
  }
  close $places_file

  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend free $inst }
  }
  set free_count [llength $free]
  foreach pass {1 2 3 4 5 6 7 8} {
    set left {}
    foreach inst $free {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} { continue }
          set box [$other getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {$xs eq ""} { lappend left $inst; continue }
      $inst setLocation [median $xs] [median $ys]
      $inst setPlacementStatus PLACED
    }
    set free $left
  }
  if {$free ne ""} { error "global_place: [llength $free] gates join no placed cell" }
  puts "global_place: [llength $held_gates] gates held at the seed's places, $free_count others started beside the pins they join"
  set start_options {-skip_initial_place}
}

# ----------------------------------------------------------------------------
# First pass for the chain order
# ----------------------------------------------------------------------------
global_placement -density $place_density {*}$start_options
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Timing-driven pass
# ----------------------------------------------------------------------------
# With the registers held, the timing-driven pass stopped the placer with an
# internal error, so a seeded placement keeps the first pass.
if {![info exists ::env(TOP_SEED_DEF)] || $::env(TOP_SEED_DEF) eq ""} {
  global_placement -timing_driven -density $place_density
}

save_stage 4_global_place
