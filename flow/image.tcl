# Bromo-RTE layout picture

# Read the kit's views and the layout, the placed one unless another is named
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
set layout $::env(FLOW_BUILD)/place.def
set picture $::env(FLOW_BUILD)/place.png
if {[info exists ::env(IMAGE_LAYOUT)]} {
  set layout $::env(IMAGE_LAYOUT)
  set picture $::env(IMAGE_FILE)
}
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
read_def $layout

# Draw cells, macros and pins without the supply mesh
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
