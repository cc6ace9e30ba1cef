# ASAP7 views at the slow and fast corners

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set top_layer [dict get {afwd_port M6 afwd_top M7} $level]

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# The stages behind the tree repair setup at SS and hold at FF in one session, so both corners are loaded. The kit
# has one set of wire values, which both corners share.
define_corners slow fast
foreach {name corner} {slow SS fast FF} {
  foreach flavor {RVT LVT SLVT} {
    read_liberty -corner $name $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $name $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
}

# macros and port views of the top
if {$level eq "afwd_top"} {
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
    foreach name {slow fast} { read_liberty -corner $name $platform/lib/NLDM/$macro.lib }
  }
  read_lef $::env(FLOW_PORT_VIEWS)/afwd_port.lef
  read_liberty -corner slow $::env(FLOW_PORT_VIEWS)/afwd_port_slow.lib
  read_liberty -corner fast $::env(FLOW_PORT_VIEWS)/afwd_port_fast.lib
}

# same cell limits as the stages before the tree
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Free the kit's hold buffers at the top. Its hold repair, mostly on scan links between flops of neighbouring leaves,
# had put 25,000 plain buffers into the spine, 1,500 of them in the register files' strips where the router left its
# markers; one delay cell stands for three or four of them.
if {$level eq "afwd_top"} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

# Report the worst slack of each corner and check, and the latency and skew of each clock, as lines "name value".
proc timing_summary {stage} {
  global reports
  set lines {}
  foreach corner {slow fast} {
    lappend lines "${corner}_wns_ps [format %.1f [worst_slack -max -corner $corner]]"
    lappend lines "${corner}_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]"
    lappend lines "${corner}_hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]"
    lappend lines "${corner}_hold_tns_ps [format %.1f [total_negative_slack -min -corner $corner]]"
  }
  lappend lines "design_area_um2 [sta::format_area [rsz::design_area] 1]"
  set report [open $reports/$stage.rpt w]
  foreach line $lines {
    puts $report $line
    puts "$stage: $line"
  }
  close $report

  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
    report_clock_skew -corner $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# Write the slow clock arrival at the top's macro clock pins, its regional gates and its own registers, one line each.
proc clock_pins_summary {stage} {
  global reports
  set report [open $reports/${stage}_clock_pins.rpt w]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {[string match {afwd_port*} $master] || [string match {fake*} $master]} {
      puts $report "[get_full_name $pin] [format %.1f $arrival]"
    } else {
      lappend arrivals $arrival
    }
  }
  foreach pin [get_pins -hierarchical */u_gate/u_icg/CLK] {
    puts $report "[get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]]"
  }
  set arrivals [lsort -real $arrivals]
  puts $report "registers [llength $arrivals] min [format %.1f [lindex $arrivals 0]] max [format %.1f [lindex $arrivals end]]"
  close $report
}
