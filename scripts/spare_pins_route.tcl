# ============================================================================
# spare_pins_route.tcl : one spare output routed as a change would
# ============================================================================
# The output gets a new net to one input of another spare, taken off its tie
# net. Every other routed net is held as the metal-only stage holds it, and
# the route must end with a wire on the new net. Nothing is saved.

read_db $::env(SPARE_PINS_DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M4 -clock M4-M7

lassign [split $::env(SPARE_PINS_OUTPUT) /] driver_name driver_pin
lassign [split $::env(SPARE_PINS_INPUT) /] load_name load_pin
set driver [$block findInst $driver_name]
set load   [$block findInst $load_name]
if {$driver eq "NULL" || $load eq "NULL"} { error "route: no cell $driver_name or $load_name" }

# rewiring
global_route -start_incremental
set net  [odb::dbNet_create $block spare_pins_route]
set pin  [$load findITerm $load_pin]
set tie  [$pin getNet]
foreach object [list $driver $load $tie] { $object setDoNotTouch 0 }
$pin disconnect
[$driver findITerm $driver_pin] connect $net
$pin connect $net
if {[$tie getWire] ne "NULL"} { odb::dbWire_destroy [$tie getWire] }
global_route -end_incremental

# other nets held
foreach other [$block getNets] {
  if {[$other isSpecial] || $other eq $net || $other eq $tie || [$other getWire] eq "NULL"} { continue }
  $other setSpecial
}

set status [catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 600} message]
set wire [$net getWire]
if {$status || $wire eq "NULL"} {
  puts "FAIL  $::env(SPARE_PINS_OUTPUT) to $::env(SPARE_PINS_INPUT): not routed ($message)"
  exit 1
}
puts [format "PASS  %s to %s: routed, %.2f um" $::env(SPARE_PINS_OUTPUT) $::env(SPARE_PINS_INPUT) \
  [expr {[$wire getLength] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
