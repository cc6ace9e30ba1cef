# Layout picture

set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "afwd_top"} {
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $::env(FLOW_PORT_VIEWS)/afwd_port.lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Show cells, macros and pins, and hide the wiring layers of a placed level, which would cover them.
if {![info exists ::env(FLOW_PICTURE_WIRES)]} {
  gui::set_display_controls "Layers/*" visible false
}
set width 1600
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}
save_image -width $width $::env(FLOW_PICTURE)
