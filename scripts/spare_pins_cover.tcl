# ============================================================================
# spare_pins_cover.tcl : routed layout with one spare pin covered
# ============================================================================
# Bad input for the spare pin check: a new net's wire runs along every track
# of the pin's access layer across the cell, one pitch beyond it each side.

read_db $::env(SPARE_PINS_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

lassign [split $::env(SPARE_PINS_COVER) /] name pin
set inst [$block findInst $name]
if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "cover: no pin $name/$pin" }
set box [[$inst findITerm $pin] getBBox]
set cell [$inst getBBox]

set layer [$tech findLayer M2]
set pitch [$layer getPitch]
set grid  [$block findTrackGrid $layer]
set net   [odb::dbNet_create $block spare_pins_cover]
set wire  [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set tracks 0
foreach y [$grid getGridY] {
  if {$y < [$box yMin] - $pitch || $y > [$box yMax] + $pitch} { continue }
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {[$cell xMin] - $pitch}] $y
  $encoder addPoint [expr {[$cell xMax] + $pitch}] $y
  incr tracks
}
$encoder end
if {$tracks == 0} { error "cover: no M2 track crosses $name/$pin" }

write_db $::env(SPARE_PINS_COVERED)
puts "cover: $tracks M2 tracks over $name/$pin"
