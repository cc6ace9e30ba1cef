# Timing ECO on the routed layout

source flow/corners.tcl
read_db $build/route/$level.odb
source $platform/setRC.tcl

set block [ord::get_db_block]

# list each instance with its master, to tell whether the round changed anything
proc layout_cells {block} {
  lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] }]
}

# time the routed wires, or the global routes where shorts stop extraction
# The top's route is extracted beforehand as the sign-off extracts it (flow/extract.tcl). On run 18 the router's own
# extraction, on which this stage had repaired hold to 5 ps, left a shift hold path of the top at -2.1 ps at FF on the
# sign-off's wires, since it counts no via resistance in the clock trunk.
file mkdir $build/eco
file delete -force $build/eco/before.spef
set extracted $build/route/$level.extracted.spef
if {$level eq "afwd_top"} {
  if {![file exists $extracted]} { error "eco: $extracted is missing" }
  puts "eco: timing on $extracted"
  read_spef $extracted
} elseif {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: no extraction ($message), timing on estimated wires"
  if {[catch {estimate_parasitics -global_routing}]} { estimate_parasitics -placement }
} else {
  write_spef $build/eco/before.spef
  read_spef $build/eco/before.spef
}

set before [layout_cells $block]

if {$level eq "afwd_top"} {
  set_global_routing_layer_adjustment M2-$top_layer 0.25
}
global_route -start_incremental

# repair hold in scan shift
# Shift times every register on one clock, so it has hold paths that the functional mode leaves out: the FIFO
# crossings and the PCS outputs against the mean arrival of the whole tree. This repair only adds delay on them, and
# the functional constraints then replace the shift ones for the rest of the round.
set ::clock_tree_built 1
read_sdc constraints/$level.shift.sdc
repair_timing -hold -hold_margin 5
timing_summary eco_shift
set_mode func
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]

# buffer the inputs that meet logic
# Sign-off wants each switching input to drive only buffers or inverters, and repair may have joined gates to the
# input nets. The new buffers are kept from later repair.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [string match *clk* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength [lsearch -all -inline -regexp -not $loads {^(BUF|INV)}]]} continue
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name input_buffer \
    -net_name input_buffer_net]
  set_dont_touch $buffer
  puts "eco: buffer [get_full_name $buffer] after [$bterm getName]"
}

# buffer the outputs that logic drives
# A scan output can come straight from the last flop of its chain, which sign-off counts as logic at a port.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [[[$iterm getInst] getMaster] getName] }
  }
  if {[llength $drivers] == 1 && [string match {BUF*} [lindex $drivers 0]] && [llength [$net getITerms]] == 1} continue
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name output_buffer \
    -net_name output_buffer_net]
  set_dont_touch $buffer
  puts "eco: buffer [get_full_name $buffer] before [$bterm getName]"
}

# repair slew, setup and hold on the routed wires
# The slew margin covers the wires of the new cells, which are estimated until they are routed.
repair_design -slew_margin 10

# strengthen the test_mode network of the top
# Case analysis holds test_mode in both modes, so the repairs see no transition on its wires, where the sign-off still
# limits slew: a weak inverter there drove 317 ps into two hold cells. The buffers and inverters that spread test_mode
# take a size that drives such wires; the hold cells that repair put among them stay.
if {$level eq "afwd_top"} {
  set frontier [list [[$block findBTerm test_mode] getNet]]
  set resized 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)[0-9]*x(p?)([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $master -> kind fraction size flavor]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
        if {$kind eq "HB"} continue
        set strength [expr {$fraction eq "p" ? 0 : $size}]
        set strong [expr {$kind eq "INV" ? "INVx3$flavor" : "BUFx4$flavor"}]
        if {$strength < ($kind eq "INV" ? 3 : 4) && ![$inst isDoNotTouch] && [replace_cell [$inst getName] $strong]} {
          incr resized
        }
      }
    }
    set frontier $next
  }
  puts "eco: $resized cells of the test_mode network resized"

  # Resizing left one net at 283 ps, which spreads test_mode to the eleven copies of the pclk mux (run 15), so the
  # network's slew is also repaired once with test_mode free of its case.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports test_mode]
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

detailed_placement
global_connect
global_route -end_incremental

# route the changed nets and the route's markers, unless the round changed nothing and none are left
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt r]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type*" [string trimleft $line]]} { incr markers }
  }
  close $drc
}
set route_options [expr {[info exists ::env(FLOW_ROUTE_OPTIONS)] ? $::env(FLOW_ROUTE_OPTIONS) : ""}]
file delete $reports/eco_drc.rpt
if {[layout_cells $block] ne $before || $markers} {
  puts "eco: cells changed or $markers markers left, routing again"
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
} else {
  puts "eco: no cell changed"
}

# reroute the nets at the router's markers
# Where markers are left, the wires of every net that one names are taken out and the nets routed again around the
# rest. Each round is a trial, taken back with its wiring when the count does not fall, since a round can also add
# markers elsewhere.
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} { return $names }
  set drc [open $report r]
  foreach line [split [read $drc] "\n"] {
    if {![string match "srcs:*" [string trimleft $line]]} continue
    foreach source [lrange [string trimleft $line] 1 end] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { lappend names $name }
    }
  }
  close $drc
  return [lsort -unique $names]
}
proc marker_count {report} {
  if {![file exists $report]} { return 0 }
  set drc [open $report r]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
  close $drc
  return $count
}
set left [marker_count $reports/eco_drc.rpt]
for {set round 1} {$round <= 6 && $left > 0} {incr round} {
  set names [marker_nets $reports/eco_drc.rpt]
  begin_trial
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_round.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
  set count [marker_count $reports/eco_round.rpt]
  if {$count >= $left} {
    end_trial -undo
    puts "eco: round $round rerouted [llength $names] nets at $left markers, $count left, taken back"
    break
  }
  end_trial -keep
  file rename -force $reports/eco_round.rpt $reports/eco_drc.rpt
  puts "eco: round $round rerouted [llength $names] nets at $left markers, $count left"
  set left $count
}

# mend the markers that are left
# The router's own mending pass takes the last markers one place at a time. It is called again while the count falls.
for {set round 1} {$round <= 6 && $left > 0} {incr round} {
  begin_trial
  set count [finish_route]
  if {$count >= $left} {
    end_trial -undo
    puts "eco: mending round $round left $count of $left markers, taken back"
    break
  }
  end_trial -keep
  puts "eco: mending round $round left $count of $left markers"
  set left $count
}
# repair timing on the extracted wires of a clean route
# The repairs above time the routed layout on estimated wires, since extraction refuses the markers. Once none is
# left, setup and hold are repaired again on extracted wires, and rounds that make things worse are taken back.
# The top's repair keeps setup in hand, since fill and the final extraction took 2 ps from its stream inputs, which
# ended at -1.0 ps at SS in run 14 after a repair that aimed at zero.
set setup_margin [dict get {afwd_port 0 afwd_top 10} $level]
# The repair command is the router's own, outside OpenROAD's set, so it stands in a hook of the tools folder.
source $::env(FLOW_HOOKS)/routed_repair.tcl
if {$left == 0} {
  routed_repair $platform/rcx_patterns.rules $setup_margin 5 [list -droute_end_iter 64 {*}$route_options]
}

if {[file exists $reports/eco_drc.rpt] && [marker_count $reports/eco_drc.rpt] > 0} {
  detailed_route -check_only -output_drc $reports/eco_drc.rpt
  puts "eco: router_markers [marker_count $reports/eco_drc.rpt]"
}

write_db $build/eco/$level.odb
write_def $build/eco/$level.def

file delete -force $build/eco/$level.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: no extraction ($message), timing on estimated wires"
  if {[catch {estimate_parasitics -global_routing}]} { estimate_parasitics -placement }
} else {
  write_spef $build/eco/$level.spef
  read_spef $build/eco/$level.spef
}
timing_summary eco
