# ============================================================================
# frozen_floorplan.tcl : a revision's floorplan taken from the base's database
# ============================================================================
# A revision is laid out inside the base's frozen floorplan. The base's
# floorplan DEF gives the die and core, the rows, the tracks, every pin and
# the placement of every block (macros and partitions). Its standard cells and
# nets belong to the base's netlist and are left out, so that the revision's
# own netlist, already linked, keeps its cells and connections.

# Copy of DEF_FILE holding only the sections that a floorplan keeps, with the
# components narrowed to the instances of BLOCK_MASTERS. Returns the count of
# components kept.
proc frozen_floorplan_def {def_file block_masters out_file} {
  set in  [open $def_file r]
  set out [open $out_file w]
  set section ""
  set kept {}
  set entry ""
  while {[gets $in line] >= 0} {
    set word [lindex [string trim $line] 0]
    switch -- $section {
      "" {
        if {$word in {COMPONENTS NETS SPECIALNETS}} {
          set section $word
          continue
        }
        puts $out $line
      }
      COMPONENTS {
        if {$word eq "END"} {
          puts $out "COMPONENTS [llength $kept] ;"
          foreach component $kept { puts $out $component }
          puts $out "END COMPONENTS"
          set section ""
          continue
        }
        # A component runs from its dash to the line that ends with ';'.
        if {$word eq "-"} { set entry $line } else { append entry "\n$line" }
        if {[string match {*;} [string trim $line]]} {
          if {[lindex [string trim $entry] 2] in $block_masters} { lappend kept $entry }
          set entry ""
        }
      }
      default {
        if {$word eq "END" && [lindex [string trim $line] 1] eq $section} { set section "" }
      }
    }
  }
  close $in
  close $out
  return [llength $kept]
}

# Initialize the linked design's floorplan from the base's floorplan DEF and
# check that every block and pin was placed from it.
proc read_frozen_floorplan {def_file work_dir} {
  set block [ord::get_db_block]
  set block_masters {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
      set name [[$inst getMaster] getName]
      if {$name ni $block_masters} { lappend block_masters $name }
    }
  }
  set filtered $work_dir/frozen_floorplan.def
  set count [frozen_floorplan_def $def_file $block_masters $filtered]
  if {$count != [llength $blocks]} {
    error "frozen floorplan: $def_file places $count blocks, the netlist has [llength $blocks]"
  }
  read_def -floorplan_initialize $filtered

  foreach inst $blocks {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      error "frozen floorplan: [$inst getName] was not placed from $def_file"
    }
  }
  set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
  }]
  if {[llength $unplaced] > 0} {
    error "frozen floorplan: ports without a pin in $def_file: $unplaced"
  }
  puts "frozen floorplan: [llength $blocks] blocks and [llength [$block getBTerms]] pins from $def_file"
}
