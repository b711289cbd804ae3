# ============================================================================
# picture.tcl : icic_carrier placed layout image
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells, so only cells, macros and pins are drawn.
set options {}
foreach control {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  lappend options -display_option [list Layers/$control false]
}
save_image -resolution 0.2 {*}$options $::env(PICTURE_PNG)
