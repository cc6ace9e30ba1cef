# ASAP7 views for every stage

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7

# The port routes up to M6 and the top up to M7, with the supply pins on those layers.
set top_layer [dict get {afwd_port M6 afwd_top M7} $level]

# Pin the thread count so that repeated runs give the same placement.
set_thread_count 4

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# one corner a session, the slow one unless the stage names another
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
foreach flavor {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}

# macros of the top
if {$level eq "afwd_top"} {
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_lef $::env(FLOW_PORT_VIEWS)/afwd_port.lef
  read_liberty $::env(FLOW_PORT_VIEWS)/afwd_port_[dict get {SS slow TT typical FF fast} $corner].lib
}

# Keep repair away from the weak cells, which crowd the pins, and from the flop that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
