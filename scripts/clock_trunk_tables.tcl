# Clock trunk tables

proc fail {message} {
  puts "clock_trunk_tables: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set inputs [setting TRUNK_INPUTS]
set tables_file [setting TRUNK_TABLES]
set run [setting TRUNK_RUN]
set corners {SS FF}

# read a table of the clock insertion check, keyed by its first columns
# Its fields hold names and numbers only, so a plain split is enough.
proc read_table {file key_columns} {
  if {![file readable $file]} { fail "$file is missing" }
  set handle [open $file r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header [split [lindex $lines 0] ,]
  set table {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} { fail "unparsed line in $file: $line" }
    set row {}
    foreach name $header value $fields { dict set row $name $value }
    set key [lmap column $key_columns { dict get $row $column }]
    if {[dict exists $table $key]} { fail "$file has two rows for $key" }
    dict set table $key $row
  }
  if {![dict size $table]} { fail "$file has no rows" }
  return $table
}

# one value of a table, which must be there
proc value {table key column} {
  if {![dict exists $table $key $column]} { fail "no $column of '[join $key]' in the insertion tables" }
  return [dict get $table $key $column]
}

# read both corners' tables before the long load
foreach corner $corners {
  set regions($corner) [read_table $inputs/regions_$corner.csv group]
  set trunk($corner) [read_table $inputs/trunk_$corner.csv {kind item}]
}
set layouts_file $inputs/layouts.sha256
if {![file readable $layouts_file]} { fail "$layouts_file is missing" }
set handle [open $layouts_file r]
set layouts {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {![regexp {^([0-9a-f]{64})\s+(\S+)$} $line -> hash path]} { fail "unparsed line in $layouts_file: $line" }
  lappend layouts "``[file tail $path]`` [string range $hash 0 11]"
}
close $handle

# time the enables on the top's database
# The enable paths end inside the top, so the top's own database with its extracted wires and the port's views
# times them. The script writes the setup slack of each enable at the slow corner.
source scripts/region_enables.tcl
set enables [read_table $::env(REGION_REPORT) region]
if {[dict size $enables] != 18} { fail "[dict size $enables] regional enables were timed, not 18" }

# hold slack of each enable, at the fast corner
set holds {}
foreach cell [get_cells -hierarchical *u_region.u_gate.u_icg] {
  regexp {g_region\\?\[(\d+)\\?\]} [get_full_name $cell] -> region
  set slack [get_property [get_pins [get_full_name $cell]/ENA] slack_min]
  if {![string is double -strict $slack]} { fail "no hold slack at the enable of regional gate $region" }
  dict set holds $region $slack
}
if {[dict size $holds] != 18} { fail "[dict size $holds] regional enables were timed for hold, not 18" }

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the centre of a box in um
proc centre {box} {
  global micron
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
proc position {point} { format "%.1f, %.1f" {*}$point }
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# find the gates, their enable registers and the ports
set gates {}
set enable_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_region\\?\[(\d+)\\?\]\.u_region\.u_gate\.u_icg$} $name -> region]} { dict set gates $region $inst }
  if {[regexp {g_region\\?\[(\d+)\\?\]\.u_region\.enable} $name -> region]} {
    dict lappend enable_registers $region $inst
  }
}
if {[dict size $gates] != 18} { fail "found [dict size $gates] regional gates, not 18" }

# the buffers that carry the clock to a pin, back to the core clock mux or to the core_clk pin
# Returns the root's name and position and the buffers in order from the root.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} { fail "[[$iterm getInst] getName] has an open clock input" }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} {
      set pins [$net getBTerms]
      if {[llength $pins] != 1} { fail "net [$net getName] has no driver" }
      set box [[lindex [[lindex $pins 0] getBPins] 0] getBBox]
      return [list [[lindex $pins 0] getName] [centre $box] $path]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AO22* $master]} { return [list [$inst getName] [centre [$inst getBBox]] $path] }
    if {![regexp {^(BUF|INV)} $master]} { fail "the clock to [[$iterm getInst] getName] passes $master" }
    set path [linsert $path 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
}

# the length of a path through some cells, in um of Manhattan distance
proc path_length {start cells end} {
  set length 0.0
  set here $start
  foreach inst $cells {
    set next [centre [$inst getBBox]]
    set length [expr {$length + [distance $here $next]}]
    set here $next
  }
  expr {$length + [distance $here $end]}
}

# the clock pins of the registers and memories behind a gated net, through the gates and buffers of the region
proc region_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[region_sinks [$output getNet]] }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# what each region feeds
proc feeds {region} {
  if {$region < 8} { return "port $region" }
  if {$region < 16} { return "transit [expr {$region - 8}]" }
  return [expr {$region == 16 ? "sprayer and weight table" : "ejection"}]
}

# place and time each gate
set gate_rows {}
set timing_rows {}
set roots {}
foreach region [lsort -integer [dict keys $gates]] {
  set gate [dict get $gates $region]
  set gate_name [$gate getName]
  set here [centre [$gate getBBox]]
  lassign [clock_path [$gate findITerm CLK]] root root_at buffers
  dict set roots $root 1

  # the port pin that the gate drives, or else the centre of its registers and memories
  set sinks [region_sinks [[$gate findITerm GCLK] getNet]]
  set port_pins {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "afwd_port"} { lappend port_pins $iterm }
  }
  if {[llength $port_pins]} {
    if {[llength $port_pins] != 1} { fail "regional gate $region drives [llength $port_pins] partition pins" }
    set target [centre [[lindex $port_pins 0] getBBox]]
    set target_name "u_port$region core_clk"
  } else {
    if {![llength $sinks]} { fail "regional gate $region drives no register" }
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set target [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    set target_name "centre of [llength $sinks] clock pins"
  }

  # the enable register beside the gate
  if {![dict exists $enable_registers $region] || [llength [dict get $enable_registers $region]] != 1} {
    fail "regional gate $region has no single enable register"
  }
  set enable [lindex [dict get $enable_registers $region] 0]
  set enable_at [centre [$enable getBBox]]
  lassign [clock_path [$enable findITerm CLK]] - - enable_buffers

  set cell [regsub {_ASAP7_75t_} [[$gate getMaster] getName] " "]
  lappend gate_rows [list $region [feeds $region] $cell [position $here] [llength $buffers] \
    [format %.0f [path_length $root_at $buffers $here]] $target_name [format %.1f [distance $here $target]] \
    [llength $enable_buffers] [format %.1f [distance $here $enable_at]]]

  set row [list $region]
  foreach corner $::corners {
    foreach kind {gate_clock gate_output enable_clock} {
      lappend row [value $::trunk($corner) [list $kind region_$region] min_ps]
    }
  }
  lappend row [value $enables $region enable_slack_ps] [format %.1f [dict get $holds $region]]
  lappend timing_rows $row
}

# the always-on branch to each port
set aon_rows {}
for {set port 0} {$port < 8} {incr port} {
  set inst [$block findInst u_port$port]
  if {$inst eq "NULL"} { fail "no u_port$port in the database" }
  set iterm [$inst findITerm core_clk_aon]
  set here [centre [$iterm getBBox]]
  lassign [clock_path $iterm] root root_at buffers
  dict set roots $root 1
  set row [list $port [position $here] [llength $buffers] [format %.0f [path_length $root_at $buffers $here]]]
  foreach corner $corners {
    lappend row [value $trunk($corner) [list port_pin u_port$port/core_clk_aon] min_ps]
  }
  lappend aon_rows $row
}
# find the clock mux and the copies that repair made of it
# A copy must take the same clock inputs as the mux, and its selects must come from the same nets through buffers and
# inverter pairs, so that it gives the same clock. Any other second root fails.
set root_name ""
foreach name [dict keys $roots] {
  if {![regexp {^clone_\d+_} $name]} {
    if {$root_name ne ""} { fail "the trunk has [dict size $roots] roots: [join [dict keys $roots] {, }]" }
    set root_name $name
  }
}
if {$root_name eq ""} { fail "the trunk has no root but copies: [join [dict keys $roots] {, }]" }
proc select_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list [expr {$net eq "NULL" ? "" : [$net getName]}] $inverted
}
set mux [$block findInst $root_name]
set mux_copies {}
foreach name [lsort [dict keys $roots]] {
  if {$name eq $root_name} continue
  set copy [$block findInst $name]
  foreach pin {A1 B1} {
    if {[[$copy findITerm $pin] getNet] ne [[$mux findITerm $pin] getNet]} {
      fail "the trunk has a second root $name, which is no copy of $root_name (pin $pin)"
    }
  }
  foreach pin {A2 B2} {
    if {[select_source [$copy findITerm $pin]] ne [select_source [$mux findITerm $pin]]} {
      fail "the trunk has a second root $name, whose select differs from $root_name's (pin $pin)"
    }
  }
  lappend mux_copies $copy
}

# the core_clk pin and the buffers up to the clock mux
set mux_at [centre [$mux getBBox]]
lassign [clock_path [$mux findITerm A1]] pin_name pin_at entry_buffers
if {$pin_name ne "core_clk"} { fail "the clock mux's functional input comes from $pin_name, not core_clk" }
set entry_layer [[[lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0] getTechLayer] getName]

# walk the ungated trunk from the mux and its copies, level by level
set frontier [list [[$mux findITerm Y] getNet]]
foreach copy $mux_copies { lappend frontier [[$copy findITerm Y] getNet] }
set trunk_buffers {}
set depth 0
set loads {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend trunk_buffers [regsub {_ASAP7_75t_} $master " "]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } elseif {[regexp {g_region\\?\[\d+\\?\]\.u_region\.u_gate\.u_icg$} [$inst getName]]} {
        dict incr loads "regional gates"
      } elseif {[string match ICG* $master]} {
        dict incr loads "other clock gates"
      } elseif {$master eq "afwd_port"} {
        dict incr loads "port clock pins ([[$iterm getMTerm] getName])"
      } elseif {[[$inst getMaster] isBlock]} {
        dict incr loads "SRAM clock pins"
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        dict incr loads "registers"
      } else {
        dict incr loads "other cells ($master)"
      }
    }
  }
  if {[llength $next]} { incr depth }
  set frontier $next
}
set buffer_kinds {}
foreach kind [lsort -unique $trunk_buffers] {
  lappend buffer_kinds "[llength [lsearch -all -exact $trunk_buffers $kind]] $kind"
}
puts "clock_trunk_tables: trunk of [llength $trunk_buffers] buffers in $depth levels behind $root_name"

# write a csv-table
proc quoted {value} {
  if {[string first , $value] >= 0 || [string first \" $value] >= 0} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}
proc csv_table {handle title header rows} {
  puts $handle ".. csv-table:: $title"
  puts $handle "   :header: [join [lmap name $header { quoted $name }] {, }]"
  puts $handle ""
  foreach row $rows {
    puts $handle "   [join [lmap field $row { quoted $field }] {, }]"
  }
  puts $handle ""
}
# break a paragraph into lines of at most 118 characters
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 118} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  join $lines "\n"
}
proc spread {table group} {
  lmap column {registers min_ps max_ps skew_ps} { value $table [list $group] $column }
}

set temporary $tables_file.new
set handle [open $temporary w]
puts $handle ".. Generated by make clock-trunk-tables (scripts/clock_insertion.tcl, scripts/region_enables.tcl and"
puts $handle ".. scripts/clock_trunk_tables.tcl). Do not edit: run the target again on the final layouts."
puts $handle ""
puts $handle [wrap "These tables are generated by ``make clock-trunk-tables`` on the final layouts ($run), whose\
  netlists are [join $layouts { and }] by the first digits of their SHA-256. Insertion is measured in a flat session\
  of the top with every port, on the extracted wires of both levels in func mode, from the clock's pin on the top.\
  Each latency is the mean of the early and the late arrival, so the 5% derates do not count as skew. Enable slack is\
  timed on the top's own database with the port's views, setup at SS and hold at FF. Positions are the centres of\
  cells and pins on the top's database, and path lengths add the Manhattan distances from cell to cell."]
puts $handle ""

# the plan's budget at SS against the layout
set far_gate 0.0
set gate_delay 0.0
set subtree 0.0
for {set region 0} {$region < 18} {incr region} {
  set clock [value $trunk(SS) [list gate_clock region_$region] min_ps]
  set gated [value $trunk(SS) [list gate_output region_$region] min_ps]
  set far_gate [expr {max($far_gate, $clock)}]
  set gate_delay [expr {max($gate_delay, $gated - $clock)}]
  set subtree [expr {max($subtree, [value $regions(SS) [list region_$region] max_ps] - $gated)}]
}
set pcs_insertion 0.0
set pcs_skew 0.0
foreach side {rx tx} {
  for {set port 0} {$port < 8} {incr port} {
    set pcs_insertion [expr {max($pcs_insertion, [value $regions(SS) [list pcs_${side}_clk_$port] max_ps])}]
    set pcs_skew [expr {max($pcs_skew, [value $regions(SS) [list pcs_${side}_clk_$port] skew_ps])}]
  }
}
set lowest_enable [tcl::mathfunc::min {*}[lmap region [dict keys $enables] { value $enables $region enable_slack_ps }]]
set rows [list \
  [list "core_clk pin to the farthest gate" 300 [format %.1f $far_gate]] \
  [list "gate, input to output" 40 [format %.1f $gate_delay]] \
  [list "partition or region subtree, gate output to the latest register" 150 [format %.1f $subtree]] \
  [list "core_clk insertion, latest register" 595 [value $regions(SS) {core_clk} max_ps]] \
  [list "core_clk skew over the top and all ports" 100 [value $regions(SS) {core_clk} skew_ps]] \
  [list "PCS clock insertion, latest register" 350 [format %.1f $pcs_insertion]] \
  [list "PCS clock skew, worst clock" 80 [format %.1f $pcs_skew]] \
  [list "enable setup slack, lowest" "above 0" [format %.1f $lowest_enable]]]
csv_table $handle "The plan's budget at SS against the layout, ps ($run)" {segment budget measured} $rows

# trunk
set entry_rows [list \
  [list "``core_clk`` pin" "[position $pin_at] um on $entry_layer"] \
  [list "buffers from the pin to the clock mux" [llength $entry_buffers]] \
  [list "clock mux ``$root_name``" [format "%s um, %.0f um of path from the pin" [position $mux_at] \
    [path_length $pin_at $entry_buffers $mux_at]]] \
  [list "copies of the clock mux made by repair" [expr {[llength $mux_copies] ? [join [lmap copy $mux_copies { \
    format "``%s`` at %s um" [$copy getName] [position [centre [$copy getBBox]]] }] {, }] : "none"}]] \
  [list "buffers of the ungated trunk behind the mux" \
    "[llength $trunk_buffers] in $depth levels ([join $buffer_kinds {, }])"]]
foreach kind [lsort [dict keys $loads]] {
  lappend entry_rows [list "trunk loads: $kind" [dict get $loads $kind]]
}
csv_table $handle "Ungated trunk ($run)" {item value} $entry_rows

csv_table $handle "Regional gates as placed ($run)" \
  {region feeds "gate cell" "gate at x, y um" "trunk buffers to the gate" "trunk path um" "gate drives" "distance um" \
   "trunk buffers to the enable register" "enable register distance um"} $gate_rows

csv_table $handle "Regional gates and enables, ps ($run)" \
  {region "gate clock SS" "gate output SS" "enable register clock SS" "gate clock FF" "gate output FF" \
   "enable register clock FF" "enable setup slack SS" "enable hold slack FF"} $timing_rows

csv_table $handle "Always-on branch to the ports ($run)" \
  {port "core_clk_aon pin at x, y um" "trunk buffers" "trunk path um" "pin latency SS ps" "pin latency FF ps"} \
  $aon_rows

# insertion and skew
set rows {}
foreach group {core_clk always_on} {
  set row [list $group]
  foreach corner $corners { lappend row {*}[spread $regions($corner) $group] }
  lappend row [value $regions(SS) [list $group] insertion_limit_ps] [value $regions(SS) [list $group] skew_limit_ps] \
    [value $regions(SS) [list $group] verdict]
  lappend rows $row
}
csv_table $handle "core_clk over the top and all ports, ps ($run)" \
  {group "registers SS" "min SS" "max SS" "skew SS" "registers FF" "min FF" "max FF" "skew FF" "insertion limit" \
   "skew limit" "verdict at SS"} $rows

set rows {}
for {set region 0} {$region < 18} {incr region} {
  set row [list $region [feeds $region]]
  foreach corner $corners {
    lappend row {*}[lrange [spread $regions($corner) region_$region] [expr {$corner eq "SS" ? 0 : 1}] end]
  }
  lappend rows $row
}
csv_table $handle "Insertion and skew of each region, ps ($run)" \
  {region feeds registers "min SS" "max SS" "skew SS" "min FF" "max FF" "skew FF"} $rows

set rows {}
for {set region 0} {$region < 18} {incr region} {
  if {![dict exists $trunk(SS) [list memory_clock region_$region]]} continue
  set row [list $region [feeds $region] [value $trunk(SS) [list memory_clock region_$region] count]]
  foreach corner $corners {
    lappend row "[value $trunk($corner) [list memory_clock region_$region] min_ps] to\
      [value $trunk($corner) [list memory_clock region_$region] max_ps]"
    lappend row "[value $regions($corner) [list region_$region] min_ps] to\
      [value $regions($corner) [list region_$region] max_ps]"
  }
  lappend rows $row
}
if {[llength $rows] != 9} { fail "memory clock pins were found in [llength $rows] regions, not 9" }
csv_table $handle "SRAM clock pins against their region's registers, ps ($run)" \
  {region feeds "SRAM clock pins" "SRAM pins SS" "registers SS" "SRAM pins FF" "registers FF"} $rows

# the ports' own trees
set rows {}
for {set port 0} {$port < 8} {incr port} {
  foreach pin {core_clk core_clk_aon pcs_rx_clk pcs_tx_clk} {
    set row [list $port $pin [value $trunk(SS) [list port_tree u_port$port/$pin] count]]
    foreach corner $corners {
      set at_pin [value $trunk($corner) [list port_pin u_port$port/$pin] min_ps]
      set low [value $trunk($corner) [list port_tree u_port$port/$pin] min_ps]
      set high [value $trunk($corner) [list port_tree u_port$port/$pin] max_ps]
      lappend row $at_pin "$low to $high" [format "%.1f to %.1f" [expr {$low - $at_pin}] [expr {$high - $at_pin}]]
    }
    lappend rows $row
  }
}
csv_table $handle "Each port's own trees behind its clock pins, ps ($run)" \
  {port pin registers "pin SS" "registers SS" "own tree SS" "pin FF" "registers FF" "own tree FF"} $rows

set rows {}
foreach side {rx tx} {
  for {set port 0} {$port < 8} {incr port} {
    set group pcs_${side}_clk_$port
    set row [list $group]
    foreach corner $corners {
      lappend row {*}[lrange [spread $regions($corner) $group] [expr {$corner eq "SS" ? 0 : 1}] end]
    }
    lappend row [value $regions(SS) [list $group] insertion_limit_ps] [value $regions(SS) [list $group] skew_limit_ps] \
      [value $regions(SS) [list $group] verdict]
    lappend rows $row
  }
}
csv_table $handle "PCS clocks, ps ($run)" \
  {clock registers "min SS" "max SS" "skew SS" "min FF" "max FF" "skew FF" "insertion limit" "skew limit" \
   "verdict at SS"} $rows

close $handle
file rename -force $temporary $tables_file
puts "clock_trunk_tables: tables written to $tables_file"
