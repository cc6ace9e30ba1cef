# Flat timing of the top with its ports

if {![info exists check_name]} { set check_name flat_timing }

proc fail {message} {
  puts "$::check_name: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set sdc [setting FLAT_SDC]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set port_netlist [setting FLAT_PORT_NETLIST]
set port_spef [setting FLAT_PORT_SPEF]
set out [setting FLAT_OUT]
set ports {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# check the inputs
if {$corner ni {SS TT FF}} { fail "unknown corner '$corner'" }
foreach file [list $sdc $top_netlist $top_spef $port_netlist $port_spef] {
  if {![file readable $file]} { fail "$file is missing" }
}
file mkdir $out
puts "$check_name: $mode at $corner"

# read this corner's cells and macros
# The SRAMs have a typical view only, which serves every corner. Their derates in the SDC allow for that.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $libraries/fakeram7_128x64.lib
read_liberty $libraries/fakeregfile_128x64.lib

# link the port's netlist under each copy
read_verilog $port_netlist
read_verilog $top_netlist
link_design afwd_top
foreach port $ports {
  if {[llength [get_cells $port]] != 1} { fail "$port is not in the netlist" }
  if {[get_property [get_cells $port] is_hierarchical] != 1} { fail "$port is not linked to the port's netlist" }
}

# read the parasitics of every level
read_spef $top_spef
foreach port $ports {
  read_spef -path $port $port_spef
}
report_parasitic_annotation -report_unannotated > $out/unannotated_${mode}_$corner.txt
set unannotated [open $out/unannotated_${mode}_$corner.txt]
set counts [read $unannotated]
close $unannotated
if {![regexp {Found (\d+) unannotated drivers} $counts - missing]} { fail "no count of unannotated drivers" }
# Tie cells and outputs without loads have no parasitics, so the count is reported and not judged.
puts "$check_name: $missing drivers without parasitics, listed in $out/unannotated_${mode}_$corner.txt"

# read the mode's constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
puts "$check_name: [llength [get_cells -hierarchical *]] instances, [llength [all_registers]] registers"

# The clock check reads this session as loaded so far.
if {[info exists flat_load_only]} { return }

# bound the port crossings
# Each copy's PCS FIFOs cross between core_clk and its own PCS clocks. The port's constraints bound these crossings
# to one core period without a hold check, so the same bounds are set here on the top's clock names.
if {$mode eq "func"} {
  set pcs_clocks [get_clocks {pcs_rx_clk_* pcs_tx_clk_*}]
  if {[llength $pcs_clocks] != 16} { fail "expected 16 PCS clocks in $sdc, found [llength $pcs_clocks]" }
  set_max_delay 943 -ignore_clock_latency -from $pcs_clocks -to [get_clocks core_clk]
  set_false_path -hold -from $pcs_clocks -to [get_clocks core_clk]
  set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $pcs_clocks
  set_false_path -hold -from [get_clocks core_clk] -to $pcs_clocks
}

# leave out hold into the D pins of the ports' scan flops in shift
# Every flop in a port is a scan flop whose scan enable is high through every shift, so it takes its scan input and
# its D pin carries nothing that is captured. Some D paths come from another clock branch (a PCS FIFO's pointer) or
# from a reset pin through the reset's test bypass, which the top does not balance against the port's registers in
# shift, and the port's views that the top is timed with hold no shift paths. The scan flush simulation asserts
# scan_en high at every shift edge. Scan inputs, latches, clock gates and the top's own registers keep their checks,
# and the check stops if a port flop is no scan flop or its scan enable is not held high here.
if {$mode eq "shift"} {
  set deselected {}
  set first_stages 0
  set cleared 0
  set clear_flops {}
  foreach cell [all_registers -edge_triggered] {
    set name [get_full_name $cell]
    if {![string match u_port* $name]} continue
    # Flops with a clear stay out of the chains. What they take in shift reaches only D pins that scan_en deselects,
    # which is checked below, so their own D pins are left out too.
    if {[string match DFFASRHQN* [get_property $cell ref_name]]} {
      incr cleared
      lappend clear_flops $cell
      lappend deselected [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      continue
    }
    if {![string match SDFH* [get_property $cell ref_name]]} {
      fail "$name is a flop of a port without scan in shift"
    }
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "1"} {
      fail "$name is a scan flop of a port whose scan enable is not held high in shift"
    }
    lappend deselected [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[string match *stage1_q* $name]} { incr first_stages }
  }
  if {$first_stages != 8 * 15} {
    fail "expected 120 synchronizer first stages in the ports, found $first_stages"
  }
  if {$cleared != 8 * 12} {
    fail "expected 96 flops with a clear in the ports, found $cleared"
  }
  set left_out {}
  foreach pin $deselected { dict set left_out [get_full_name $pin] 1 }
  foreach cell $clear_flops {
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
      if {[get_property $end direction] ne "input"} {
        fail "[get_full_name $cell] reaches [get_full_name $end], which is no register input"
      }
      # An input whose AND term the mode holds at 0 (the reset bypass's A1 beside A2 = !test_mode) passes nothing.
      set blocked 0
      set cell_of_end [get_cells -of_objects $end]
      if {[regexp {^([A-Z])([12])$} [get_property $end lib_pin_name] -> term index]} {
        set partner [get_pins -quiet -of_objects $cell_of_end -filter "lib_pin_name == $term[expr {3 - $index}]"]
        set blocked [expr {[llength $partner] == 1 && [sta::pin_sim_logic_value $partner] eq "0"}]
      }
      if {![dict exists $left_out [get_full_name $end]] && !$blocked} {
        fail "[get_full_name $cell] reaches [get_full_name $end] in shift, which scan_en does not deselect"
      }
    }
  }
  set_false_path -hold -to $deselected
  puts "$check_name: hold left out at the D pins of [llength $deselected] scan flops in the ports, deselected by scan_en"
}

# judge setup and hold
# Setup is judged at the slow corner and hold at every corner. Setup at the other corners is only reported.
set results {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $check slack was found"
  }
  set judged [expr {$check eq "hold" || $corner eq "SS"}]
  set verdict [expr {!$judged ? "reported" : $worst < 0 ? "FAIL" : "pass"}]
  puts [format "flat_timing: %-5s %-3s %-5s WNS %9.1f ps  TNS %11.1f ps  %s" $mode $corner $check $worst $total $verdict]
  lappend results [list $mode $corner $check $worst $total $verdict]
}

# find the worst hold inside the ports
# The port alone is judged without the top's clock tree, so its own hold figure is compared with this one.
set inner_worst ""
foreach pin [all_registers -data_pins] {
  if {![string match u_port* [get_full_name $pin]]} continue
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && ($inner_worst eq "" || $slack < $inner_worst)} {
    set inner_worst $slack
    set inner_pin $pin
  }
}
if {$inner_worst eq ""} { fail "no hold slack was found inside the ports" }
puts [format "flat_timing: %-5s %-3s hold inside the ports WNS %.1f ps at %s" $mode $corner $inner_worst \
  [get_full_name $inner_pin]]
report_checks -path_delay min -to $inner_pin -format full_clock_expanded -digits 1 > $out/hold_ports_${mode}_$corner.rpt

# write the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $out/hold_${mode}_$corner.rpt
foreach check {setup hold} {
  set report [open $out/${check}_${mode}_$corner.rpt]
  set text [read $report]
  close $report
  if {![regexp {Startpoint: (\S+)} $text - from] || ![regexp {Endpoint: (\S+)} $text - to] ||
      ![regexp {(-?[\d.]+)\s+slack} $text - slack]} {
    fail "no path in $out/${check}_${mode}_$corner.rpt"
  }
  puts "flat_timing: worst $check path $from -> $to, slack $slack ps"
}

# write this session's figures
set summary [open $out/summary_${mode}_$corner.txt w]
foreach result $results { puts $summary $result }
puts $summary [list $mode $corner hold_inside_ports $inner_worst]
close $summary

if {[lsearch -index 5 $results FAIL] >= 0} { fail "negative slack in $mode at $corner" }
puts "flat_timing: $mode at $corner passed"
