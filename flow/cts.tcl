# Clock tree

source flow/corners.tcl
read_db $build/place/$level.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]

# check that every inferred gate's test enable comes from scan_en through buffers and inverter pairs, copies of
# gates included
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *clockgate* [$inst getName]]} continue
  set net [[$inst findITerm SE] getNet]
  set inverted 0
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $inverted} { error "cts: the test enable of [$inst getName] does not follow scan_en" }
}

# drive the inversion of test_mode strongly in the port
# test_mode is held by case analysis in both modes, so repair leaves its nets alone. Synthesis joins every inversion
# of it into one minimum inverter, which drives each reset bypass and each clear's test hold across the port, and its
# slew came out at 263 ps against the 250 ps limit.
if {$level eq "afwd_port"} {
  set frontier [list [[$block findBTerm test_mode] getNet]]
  set sized 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } elseif {[string match INV* $master]} {
          replace_cell [get_cells [$inst getName]] INVx3_ASAP7_75t_R
          incr sized
        }
      }
    }
    set frontier $next
  }
  puts "cts: $sized inverters of test_mode sized up"
  if {!$sized} { error "cts: no inverter of test_mode found" }
}

# buffer scan_en
# scan_en stays free of case analysis for the rest of the flow, as in placement, so repair buffers its net to the
# new loads and the shift paths are timed with the functional ones.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# clock tree
# Clock wires are estimated on M5, where the tree's upper levels run, rather than at the platform's mean value.
# The skew bound keeps the port's registers close to their mean arrival, which the port budgets count from.
# The top's tree is built from SLVT buffers, since its trunk and the ports' own trees add up to the insertion limit.
set_wire_rc -clock -layer M5
set flavor [dict get {afwd_port L afwd_top SL} $level]
clock_tree_synthesis -buf_list [lmap size {4 8 12} { string cat BUFx$size _ASAP7_75t_$flavor }] \
  -root_buf BUFx12_ASAP7_75t_$flavor -max_skew 30
report_cts -out_file $reports/cts_tree.rpt

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# lengthen the port's always-on tree to its gated tree's insertion
# The top drives core_clk and core_clk_aon in step from one net, and its always-on registers must arrive with its
# gated ones. The port's always-on tree is much smaller, so buffers of the tree's own kind go in at its root until
# the mean late arrival of its registers is within half a buffer of the gated tree's. Their delay then tracks the
# tree's over the corners, and the port's own timing sees the two trees as the flat design does.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    set total [expr {$total + $late}]
    incr count
  }
  if {!$count} { error "cts: no register of $clock has an arrival" }
  return [expr {$total / $count}]
}
if {$level eq "afwd_port"} {
  set aon_cell BUFx4_ASAP7_75t_$flavor
  set target [mean_register_arrival core_clk]
  set start [mean_register_arrival core_clk_aon]
  set root_net [[$block findBTerm core_clk_aon] getNet]
  set pins [lmap iterm [$root_net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  set added {}
  set step 20.0
  while {[llength $added] < 12} {
    set now [mean_register_arrival core_clk_aon]
    if {$now + $step / 2.0 >= $target} break
    set cell [insert_buffer -buffer_cell $aon_cell -load_pins $pins -buffer_name aon_balance -net_name aon_balance_net]
    set pins [list [get_full_name [get_pins [get_full_name $cell]/A]]]
    lappend added [get_full_name $cell]
    estimate_parasitics -placement
    set step [expr {max([mean_register_arrival core_clk_aon] - $now, 1.0)}]
  }
  set end [mean_register_arrival core_clk_aon]
  puts [format "cts: %d buffers at the always-on root, its registers %.1f -> %.1f ps against the gated tree's %.1f ps" \
    [llength $added] $start $end $target]
  set report [open $reports/cts_aon_balance.rpt w]
  puts $report [format "buffers %d\naon_before_ps %.1f\naon_after_ps %.1f\ngated_ps %.1f" [llength $added] $start $end $target]
  close $report
  # hold the chain as built, so that repair does not resize it
  foreach name $added {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
}

# repair at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# supply pins of the new cells
global_connect

estimate_parasitics -placement
timing_summary cts
if {$level eq "afwd_top"} { clock_pins_summary cts }

file mkdir $build/cts
write_db $build/cts/$level.odb
write_def $build/cts/$level.def
