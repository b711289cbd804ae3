# ============================================================================
# eco_trim_check.tcl : wire reading and trimming of eco_metal.tcl
# ============================================================================
source [file join [file dirname [info script]] eco_metal.tcl]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set failed 0

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  eco_trim: $text"
  if {!$ok} { incr ::failed }
}

# Every routed net joins its pins and has no dead end
set nets 0
set faults {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  incr nets
  set removed [eco_trim $net {}]
  if {$removed eq "whole" || [llength $removed]} { lappend faults [$net getName] }
}
verdict [expr {![llength $faults]}] "$nets routed nets read as joined, none trimmed[expr {[llength $faults] ? ", but not [llength $faults]: [lrange $faults 0 4]" : ""}]"

# A net of three or more sinks and more than ten shapes
set sample ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 4} { continue }
  if {[llength [eco_wire_shapes [$net getWire]]] > 10} { set sample $net; break }
}
verdict [expr {$sample ne ""}] "a sample net [expr {$sample eq "" ? "" : [$sample getName]}]"

# Bad input: one segment cut out of its wire must read as not joined.
set shapes [eco_wire_shapes [$sample getWire]]
set first [lsearch -index 0 $shapes seg]
eco_wire_write [$sample getWire] [lreplace $shapes $first $first]
verdict [expr {[eco_trim $sample {}] eq "whole"}] "[$sample getName] with a segment cut out reads as not joined"
eco_wire_write [$sample getWire] $shapes

# A lost sink: its branch goes, and the rest still joins the others.
foreach iterm [$sample getITerms] {
  if {[$iterm isInputSignal]} { set sink $iterm; break }
}
$sink disconnect
set removed [eco_trim $sample {}]
verdict [expr {$removed ne "whole" && [llength $removed] > 0}] \
  "[$sample getName] without [[$sink getInst] getName]/[[$sink getMTerm] getName] loses [expr {$removed eq "whole" ? "no branch" : "[llength $removed] shapes"}]"
set again [eco_trim $sample {}]
verdict [expr {$again ne "whole" && ![llength $again]}] "[$sample getName] after trimming joins its other pins with no dead end"

exit [expr {$failed ? 1 : 0}]
