# ============================================================================
# picture.tcl : icic_carrier placed and routed layout images
# ============================================================================
# Draws doc/images/icic_carrier_placed.png and
# doc/images/icic_carrier_routed.png for make carrier-picture. Runs in
# openroad -gui -exit, because highlights and layer colours exist only in the
# viewer.
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------
# Fill cells stay hidden so the gaps in the standard-cell area show.
gui::set_display_controls "Layers/*"                     visible false
gui::set_display_controls "Nets/Power"                   visible false
gui::set_display_controls "Nets/Ground"                  visible false
gui::set_display_controls "Blockages/*"                  visible false
gui::set_display_controls "Misc/Instances/Blockages"     visible false
gui::set_display_controls "Misc/Instances/Pins"          visible false
gui::set_display_controls "Misc/Instances/Names"         visible false
gui::set_display_controls "Misc/Regions"                 visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# macros yellow
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    gui::highlight_inst [$inst getName] 1
  }
}

# ----------------------------------------------------------------------------
# Signal wiring
# ----------------------------------------------------------------------------
# The wiring covers the whole core, so it is drawn translucent to leave the
# cells visible underneath. M6 is drawn stronger to show the middle strip,
# the only part of M6 the partition routes on, as the top owns the outer ones.
if {[info exists ::env(PICTURE_WIRES)]} {
  foreach {layer colour} {
    M2  #6080c018
    M3  #d0a05018
    M4  #6080c028
    M5  #d0a05028
    M6  #60a08060
  } {
    gui::set_display_controls Layers/$layer visible true
    gui::set_display_controls Layers/$layer color   $colour
  }
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::fit
save_image -area $area -width 600 $::env(PICTURE_PNG)
