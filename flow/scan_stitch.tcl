# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

if {$level eq "afwd_port"} {
  set chains {0 1 2 3}
  set branch_order {core_clk pcs_rx_clk core_clk_aon pcs_tx_clk}
  set branch_gates {}
} else {
  set chains {32 33 34 35 36 37 38 39}
  set branch_order {core_clk pclk}
  set branch_gates {*u_clock_control*}
}

# find a scan flop's clock branch and root
# The branch is the outermost regional gate above the flop, else the clock pin that reaches it. Buffers, the clock
# muxes and the synthesized enable gates inside a branch are passed through.
proc clock_branch {inst} {
  global branch_gates
  set net [[$inst findITerm CLK] getNet]
  set branch ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
      if {$branch eq ""} { set branch $root }
      return [list $branch $root]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    foreach pattern $branch_gates {
      if {[string match ICG* [[$gate getMaster] getName]] && [string match $pattern [$gate getName]]} {
        set branch [$gate getName]
      }
    }
    set input ""
    foreach pin {A CLK A1} {
      set iterm [$gate findITerm $pin]
      if {$iterm ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  error "scan_stitch: no clock pin reaches [$inst getName]"
}

# group the flops by branch
# A synchronizer's stages stay together in order, so that no chain ends on a first stage and the first stage drives
# nothing outside its synchronizer.
set groups {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*)stage(\d+)_q(.*)$} $name -> head stage tail] && $stage > 1 &&
      [$block findInst ${head}stage1_q$tail] ne "NULL"} continue
  set unit [list $inst]
  if {[regexp {^(.*)stage1_q(.*)$} $name -> head tail]} {
    for {set stage 2} {[set next [$block findInst ${head}stage${stage}_q$tail]] ne "NULL"} {incr stage} {
      lappend unit $next
    }
  }
  lassign [clock_branch $inst] branch root
  dict lappend groups $branch $unit
  dict set roots $branch $root
}

# order the branches, those of the main clock first
set main_clock [lindex $branch_order 0]
set branches {}
foreach branch [concat $branch_order [lsort [dict keys $groups]]] {
  if {[dict exists $groups $branch] && $branch ni $branches} { lappend branches $branch }
}

# order each branch in bands of ten rows, each band the other way
set band_height [expr {round(2.7 * $micron)}]
set main {}
set other {}
foreach branch $branches {
  set keyed {}
  foreach unit [dict get $groups $branch] {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $branch $unit]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {[dict get $roots $branch] eq $main_clock} {
      lappend main [lrange $item 2 3]
    } else {
      lappend other [lrange $item 2 3]
    }
  }
}

# count the flops of a list of units
proc flop_count {items} {
  set count 0
  foreach item $items { incr count [llength [lindex $item 1]] }
  return $count
}

# The flops of other clocks go into the middle of one chain, so that every chain begins and ends on the main clock,
# which the scan pins are timed against.
set total [expr {[flop_count $main] + [flop_count $other]}]
set per_chain [expr {double($total) / [llength $chains]}]
set other_count [flop_count $other]
if {$other_count > $per_chain} {
  puts "scan_stitch: warning, $other_count flops of other clocks do not fit in one chain of [expr {round($per_chain)}]"
}
set middle [expr {int([llength $chains] / 2) * $per_chain + max(0.0, ($per_chain - $other_count) / 2.0)}]
set order {}
set count 0
set inserted 0
foreach item $main {
  if {!$inserted && $count >= $middle} {
    lappend order {*}$other
    set inserted 1
  }
  lappend order $item
  incr count [llength [lindex $item 1]]
}
if {!$inserted} { lappend order {*}$other }

# cut into chains of nearly equal length
set pieces {}
set piece {}
set count 0
foreach item $order {
  if {$count >= ([llength $pieces] + 1) * $per_chain && [llength $pieces] < [llength $chains] - 1} {
    lappend pieces $piece
    set piece {}
  }
  lappend piece $item
  incr count [llength [lindex $item 1]]
}
lappend pieces $piece

# connect a pin to the net on an output, making the net where it has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# free a scan output from its tie
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set feed [$input getNet]
      $input disconnect
      if {$feed ne "NULL" && [llength [$feed getITerms]] == 1 && ![llength [$feed getBTerms]]} {
        free_output $feed
        odb::dbNet_destroy $feed
      }
    }
    odb::dbInst_destroy $inst
  }
}

# stitch each chain
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $reports/scan_chains.rpt w]
set lockups 0
foreach chain $chains piece $pieces {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  set previous_branch ""
  set length 0
  set path {}
  foreach item $piece {
    lassign $item branch unit
    # A lockup latch on the previous branch's clock holds the shifted bit for half a cycle where the chain
    # crosses to another branch of the tree. It stands beside the flop that it feeds, so that the long wire of the
    # jump has a whole cycle and the half cycle is left to a short one.
    if {$previous ne "" && $branch ne $previous_branch} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$lockup findITerm Q] connect $net
      $lockup setLocation {*}[[lindex $unit 0] getLocation]
      $lockup setPlacementStatus PLACED
      lappend path "lockup [$lockup getName]"
      incr lockups
    }
    foreach inst $unit {
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
      if {$previous eq ""} { set first $inst }
      set previous $inst
      incr length
    }
    set previous_branch $branch
    if {[lindex $path end 0] eq $branch} {
      lset path end 1 [expr {[lindex $path end 1] + [llength $unit]}]
    } else {
      lappend path [list $branch [llength $unit]]
    }
  }

  # The chain output replaces the tie that the RTL left on it. A last flop that already drives a pin gets a buffer,
  # so that no net joins two pins.
  set out_net [$scan_out getNet]
  if {$out_net ne "NULL"} {
    free_output $out_net
    $scan_out disconnect
    odb::dbNet_destroy $out_net
  }
  if {[llength [$net getBTerms]]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
  }
  $scan_out connect $net

  puts $report "chain $chain length $length first [$first getName] last [$previous getName]"
  foreach step $path { puts $report "  [join $step]" }
  puts "scan_stitch: chain $chain has $length flops, [llength $path] segments, from [$first getName] to [$previous getName]"
}
puts $report "lockups $lockups"
close $report
