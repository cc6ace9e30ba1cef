# Floorplan and scan check

# find the inputs
set level $::env(CHECK_LEVEL)
set placed_def $::env(CHECK_PLACED_DEF)
set sized_def $::env(CHECK_SIZED_DEF)
set settings $::env(CHECK_SETTINGS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
if {$level eq "afwd_top"} {
  lappend lefs $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_128x64.lef $::env(CHECK_PORT_LEF)
}
foreach file [concat $lefs [list $placed_def $sized_def $settings]] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL, $file is missing"
    exit 1
  }
}
puts "check_floorplan: $level from $placed_def"

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL, $message"
  incr failures
}

# read the placed design
foreach lef $lefs { read_lef $lef }
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# area of a master in dbu squared
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

# utilization as sized, after the scan swap and before any repair
set channel [open $sized_def r]
set area 0.0
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$inside && [scan $line " - %s %s" name master] == 2} {
    set found [$db findMaster $master]
    if {$found ne "NULL" && ![$found isBlock]} { set area [expr {$area + [master_area $found]}] }
  }
}
close $channel
if {!$inside} {
  puts "check_floorplan: FAIL, $sized_def has no components"
  exit 1
}
set sized [expr {100.0 * $area / $core_area}]

# utilization as placed
set area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { set area [expr {$area + [master_area [$inst getMaster]]}] }
}
set placed [expr {100.0 * $area / $core_area}]
puts "check_floorplan: utilization [format %.2f $sized]% as sized, [format %.2f $placed]% as placed"
if {$level eq "afwd_port"} {
  if {abs($sized - 58.0) > 0.5} { fail "the port is sized for [format %.2f $sized]%, not 58 +- 0.5%" }
  if {$placed < $sized || $placed > $sized + 4.0} {
    fail "placement took the port from [format %.2f $sized]% to [format %.2f $placed]%, more than 4 points"
  }
}

# keep-outs around the macros
set halo [expr {round(1.0 * $micron)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {!$intruders} { fail "[$inst getName] stands within 1 um of $name" }
      incr intruders
    }
  }
}
puts "check_floorplan: [llength $keepouts] macros, $intruders cells in their keep-outs"

# pin sides and layers
set sides 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$level eq "afwd_port"} {
    set want [expr {[string match pcs_* $name] ? "west" : "east"}]
    set layers {M4 M6}
    set inside 1
  } elseif {[regexp {^pcs_(rx|tx)_(data|kind|clk|rst_n)_(\d)} $name -> - - port]} {
    set want [expr {$port < 4 ? "west" : "east"}]
    set layers {M4 M6}
    set span [[$block findInst u_port$port] getBBox]
    set inside [expr {$y >= [$span yMin] && $y <= [$span yMax]}]
  } else {
    set want south
    set layers {M5 M7}
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set inside [expr {abs($x - $middle) <= 60 * $micron}]
  }
  if {$edge ne $want || !$inside || [$layer getName] ni $layers} {
    set where [expr {$edge eq "" ? "off the edges" : "on the $edge edge"}]
    if {!$sides} { fail "$name is $where on [$layer getName], not beside its place on the $want edge on $layers" }
    incr sides
  }
}
puts "check_floorplan: [llength [$block getBTerms]] pins, $sides off their side"

# macro orientation and grid
# Ports stand on a 0.192 um step and other macros on the M4 pitch, every macro on the site columns.
set site [expr {round(0.054 * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set step [expr {[[$inst getMaster] getName] eq "afwd_port" ? 192 : 48}]
  if {$x % $site || $y % $step} { fail "[$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] is off the grid" }
  if {[$inst getBBox] ne "" && ([[$inst getBBox] xMin] < [$die xMin] || [[$inst getBBox] xMax] > [$die xMax] ||
      [[$inst getBBox] yMin] < [$die yMin] || [[$inst getBBox] yMax] > [$die yMax])} {
    fail "[$inst getName] lies outside the die"
  }
}
if {$level eq "afwd_top"} {
  foreach port {0 1 2 3 4 5 6 7} {
    set want [expr {$port < 4 ? "R0" : "MY"}]
    set orientation [[$block findInst u_port$port] getOrient]
    if {$orientation ne $want} { fail "u_port$port is $orientation, not $want" }

    # Every MY register file must face an R0 one at the same height across a strip of at most 12 um.
    set mirrored {}
    set upright {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || ![regexp "^u_transit$port\[./\]" [$inst getName]]} continue
      if {[$inst getOrient] eq "MY"} { lappend mirrored $inst } elseif {[$inst getOrient] eq "R0"} { lappend upright $inst }
    }
    if {[llength $mirrored] != 2 || [llength $upright] != 2} {
      fail "u_transit$port has [llength $mirrored] MY and [llength $upright] R0 register files, not 2 and 2"
      continue
    }
    foreach left $mirrored {
      set faced 0
      foreach right $upright {
        set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
        if {[[$right getBBox] yMin] == [[$left getBBox] yMin] && $gap > 0 && $gap <= 12 * $micron} { set faced 1 }
      }
      if {!$faced} { fail "[$left getName] faces no register file across a strip of at most 12 um" }
    }
  }
}

# scan chains
# A chain is followed from scan_in through each scan input and lockup latch to scan_out. Buffers and inverters that
# repair put on its nets are passed through.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[chain_loads [$output getNet]] }
      }
    }
  }
  return $loads
}
proc reaches {net bterm} {
  if {[$bterm getNet] eq $net} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $bterm]} { return 1 }
    }
  }
  return 0
}
set chains [expr {$level eq "afwd_port" ? {0 1 2 3} : {32 33 34 35 36 37 38 39}}]
set on_chain {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set last scan_in
  while {1} {
    if {$net eq "NULL"} { fail "chain $chain is open after $last"; break }
    if {[reaches $net $out]} break
    set loads [chain_loads $net]
    if {[llength $loads] != 1} { fail "chain $chain goes from $last to [llength $loads] scan inputs"; break }
    set next [lindex $loads 0]
    set name [$next getName]
    if {[dict exists $on_chain $name]} { fail "chain $chain passes $name a second time"; break }
    dict set on_chain $name $chain
    if {[string match SDFH* [[$next getMaster] getName]]} {
      incr length
      set last $name
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
  }
  if {[string match *stage1_q* $last]} { fail "chain $chain ends on the synchronizer stage $last" }
  puts "check_floorplan: chain $chain has $length flops and ends on $last"
}
set missed {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend missed [$inst getName]
  }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { fail "[$inst getName] was not swapped for a scan flop" }
}
if {[llength $missed]} {
  fail "[llength $missed] scan flops are on no chain, such as [join [lrange $missed 0 2] {, }]"
}

# routing layers
set want [dict get {afwd_port M6 afwd_top M7} $level]
set channel [open $settings r]
set setting ""
regexp -line {^routing_layers \S+-(\S+)$} [read $channel] -> setting
close $channel
if {$setting ne $want} { fail "the flow routes up to '$setting', not $want" }
set highest [[[$db getTech] findLayer $want] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest} { fail "pin [$bterm getName] is on [$layer getName], above $want" }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $want} {
        fail "supply pin [$bterm getName] is on [$layer getName], not $want"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        fail "[$net getName] has a wire on [$layer getName], above $want"
        break
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $level FAILED with $failures faults"
  exit 1
}
puts "check_floorplan: $level passed"
