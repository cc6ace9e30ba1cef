# Regional clock gates at the trunk ends

# The placer pulls each regional gate towards the clock control logic that computes its enable, which puts all 18 gates
# in the middle of the spine and leaves each region a long gated subtree. Each gate is moved instead to where its
# region takes the clock: the partition pin that it drives, or else the centre of its registers and memories. Its
# enable register goes beside it, so that the tree builder balances that register with the region while the gate sees
# the clock earlier by the region's subtree only.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set shift [expr {2 * [$block getDefUnits]}]
set clearance [expr {4 * [$block getDefUnits]}]

# find the register and memory clock pins behind a gated net, through the gates inside the region
proc region_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { lappend sinks {*}[region_sinks $gated] }
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# find each gate's target
set moved 0
foreach gate [$block getInsts] {
  if {![regexp {g_region\\?\[(\d+)\\?\]\.u_region\.u_gate\.u_icg$} [$gate getName] -> region]} continue
  set sinks [region_sinks [[$gate findITerm GCLK] getNet]]
  set partition_pins {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "afwd_port"} { lappend partition_pins $iterm }
  }
  if {[llength $partition_pins]} { set sinks $partition_pins }
  if {![llength $sinks]} { error "clock gates: region $region has no registers" }

  set x 0
  set y 0
  foreach iterm $sinks {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]

  # step off a partition's edge towards the spine, past the blockage beside it
  if {[llength $partition_pins]} {
    set x [expr {$x < $core_middle ? $x + $clearance : $x - $clearance}]
  }

  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # put the enable register beside its gate
  # Synthesis keeps the enable inverted in the register and drives the gate through an inverter, which goes along.
  set step [expr {$x < $core_middle ? $shift : -$shift}]
  set enable_register none
  set net [[$gate findITerm ENA] getNet]
  set offset 0
  while {$enable_register eq "none" && $offset < 3} {
    incr offset
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    $driver setLocation [expr {$x + $offset * $step}] $y
    $driver setPlacementStatus PLACED
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set enable_register [$driver getName]
    } elseif {[regexp {^(INV|BUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$enable_register eq "none"} { error "clock gates: region $region has no enable register beside its gate" }
  puts "clock gates: region $region at [format %.1f [expr {double($x) / [$block getDefUnits]}]]\
    [format %.1f [expr {double($y) / [$block getDefUnits]}]] um, [llength $sinks] sinks, enable register $enable_register"
  incr moved
}
if {$moved != 18} { error "clock gates: found $moved regional gates, expected 18" }
