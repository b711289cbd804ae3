# ============================================================================
# picture.tcl : image of the placed or routed top for the documents
# ============================================================================
# Runs in openroad, which draws; the router's database is passed as DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(CARRIER_LEF)
read_def $::env(PICTURE_DEF)

# The routed picture shows signal and clock wires over the cells. Supplies
# and M6 stay hidden, since the straps would cover the channels.
set wires [info exists ::env(PICTURE_WIRES)]
save_image -resolution 0.27 \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M6 false} \
  -display_option {Misc/Regions false} \
  $::env(PICTURE_PNG)
