# ============================================================================
# 3_power.tcl : icic_carrier power grid and early abstract
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

open_stage 2_taps
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins. The top's M7 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer M6 -width $strap6_width -pitch $strap6_pitch -offset $strap6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width, so M5 straps drop
# onto them at twice the core density.
set macro_insts [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
define_pdn_grid -name macros -macro -instances $macro_insts \
  -voltage_domains CORE -halo [list $macro_halo_x 0 $macro_halo_x 0]
add_pdn_stripe -grid macros -layer M5 -width $strap5_width -pitch $macro5_pitch -offset [expr {$macro5_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Top routing strips
# ----------------------------------------------------------------------------
# The top routes on M6 over the partition's west and east edges, between the
# supply straps, to bring the buses of the deskew macros beside the partition
# out of the vertical channels. Signals stay off M6 there.
set m6 [[ord::get_db_tech] findLayer M6]
set die [[ord::get_db_block] getDieArea]
set strip [ord::microns_to_dbu $top_strip]
odb::dbObstruction_create [ord::get_db_block] $m6 [$die xMin] [$die yMin] [expr {[$die xMin] + $strip}] [$die yMax]
odb::dbObstruction_create [ord::get_db_block] $m6 [expr {[$die xMax] - $strip}] [$die yMin] [$die xMax] [$die yMax]

save_stage 3_power

# ----------------------------------------------------------------------------
# Early abstract
# ----------------------------------------------------------------------------
# Pins, outline and supply straps are fixed from here on, so the top can
# start from this view.
file mkdir $build_dir/views
write_abstract $build_dir/views/$design.lef
