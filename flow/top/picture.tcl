# ============================================================================
# picture.tcl : icic_top placed and routed layout images
# ============================================================================
# Draws doc/images/icic_top_placed.png and doc/images/icic_top_routed.png for
# make top-picture. Runs in openroad -gui -exit, because highlights and layer
# colours exist only in the viewer. The router's database is passed as DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(CARRIER_LEF)
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Cells and blocks
# ----------------------------------------------------------------------------
gui::set_display_controls "Layers/*"                     visible false
gui::set_display_controls "Nets/Power"                   visible false
gui::set_display_controls "Nets/Ground"                  visible false
gui::set_display_controls "Blockages/*"                  visible false
gui::set_display_controls "Misc/Instances/Blockages"     visible false
gui::set_display_controls "Misc/Instances/Pins"          visible false
gui::set_display_controls "Misc/Instances/Names"         visible false
gui::set_display_controls "Misc/Regions"                 visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# partitions blue and named, macros yellow
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    icic_carrier {
      gui::highlight_inst [$inst getName] 7
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      add_label -position [list $x $y] -anchor center -size 40 -color white [$inst getName]
    }
    fakeregfile_64x64 { gui::highlight_inst [$inst getName] 1 }
  }
}

# ----------------------------------------------------------------------------
# Signal wiring
# ----------------------------------------------------------------------------
# M6 and M7 are drawn dull, because the top's wiring over the partitions' west
# and east strips would otherwise hide the partition outlines.
if {[info exists ::env(PICTURE_WIRES)]} {
  foreach {layer colour} {
    M2  #6080c0
    M3  #d0a050
    M4  #6080c0
    M5  #d0a050
    M6  #508868
    M7  #686868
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
set resolution 0.25
if {[info exists ::env(PICTURE_AREA)]} {
  set area [split $::env(PICTURE_AREA) ,]
  set resolution 0.05
}
# At 1200 pixels across the viewer leaves out the channel cells, so the image
# is rendered at 0.25 um a pixel and the make rule shrinks it.
gui::fit
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
