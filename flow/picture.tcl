# Picture of a layout, run in openroad with QT_QPA_PLATFORM=offscreen.
#   DEF         layout to draw
#   IMAGE       PNG to write
#   BLOCK_LEFS  abstracts of hardened blocks in the layout (optional)
#   WIDTH       picture width in pixels (default 900)

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set width 900
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

# Cells, blocks, pins and the upper straps; rails and signal wires would
# hide the arrangement at this size.
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -width $width $::env(IMAGE)
