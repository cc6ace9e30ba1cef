# Read-back of the hand-off views

proc fail {message} {
  puts "handoff_check: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set views [setting HANDOFF_VIEWS]
set sdc [setting HANDOFF_SDC]
set reference_file [setting HANDOFF_REFERENCE]
set tolerance 1.0
if {$corner ni {SS TT FF}} { fail "unknown corner '$corner'" }
set netlist $views/$level.v
set spef $views/$level.spef
set inputs [list $netlist $spef $sdc $reference_file [file rootname $reference_file].ports]
# The top reads the port's functional view in both modes, as the flow and the sign-off do.
if {$level eq "afwd_top"} {
  set port_library [setting HANDOFF_PORT_VIEWS]/afwd_port_[dict get {SS slow TT typical FF fast} $corner].lib
  lappend inputs $port_library
}

# check the inputs
foreach file $inputs {
  if {![file readable $file]} { fail "$file is missing" }
}
puts "handoff_check: $level $mode at $corner with [file tail $sdc]"

# read the reference figures
set reference {}
set stream [open $reference_file r]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 2} { fail "unparsed line in $reference_file: $line" }
  dict set reference {*}$line
}
close $stream
foreach key {level mode corner setup_ps hold_ps} {
  if {![dict exists $reference $key]} { fail "$reference_file gives no $key" }
}
if {[dict get $reference level] ne $level || [dict get $reference mode] ne $mode || [dict get $reference corner] ne $corner} {
  fail "$reference_file is for [dict get $reference level] [dict get $reference mode] at [dict get $reference corner]"
}

# read this corner's cells, the SRAMs and the port's view
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
if {$level eq "afwd_top"} {
  read_liberty $libraries/fakeram7_128x64.lib
  read_liberty $libraries/fakeregfile_128x64.lib
  read_liberty $port_library
}

# read the netlist, the constraints and the parasitics
# The constraints go in ahead of the parasitics, since a load set later is timed wrongly until the SPEF is read again.
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef

# compare the worst slack of each check
set failed 0
foreach {check side} {setup max hold min} {
  set expected [dict get $reference ${check}_ps]
  set found [worst_slack -$side]
  if {![string is double -strict $found]} { fail "no $check slack was found" }
  set difference [expr {$found - $expected}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "handoff_check: %-9s %-5s %-2s %-5s working %8.2f ps  hand-off %8.2f ps  difference %6.2f ps  %s" \
    $level $mode $corner $check $expected $found $difference $verdict]
}

# compare each port's worst slack
set stream [open [file rootname $reference_file].ports r]
set largest {0.0 none max}
set compared 0
set missed 0
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 3} { fail "unparsed line in [file rootname $reference_file].ports: $line" }
  lassign $line name setup hold
  set port [get_ports -quiet $name]
  if {![llength $port]} { fail "port $name is not in $netlist" }
  foreach side {max min} expected [list $setup $hold] {
    set found [get_property $port slack_$side]
    if {$expected eq "INF" && $found eq "INF"} continue
    incr compared
    set difference [expr {$expected eq "INF" || $found eq "INF" ? 1e30 : abs($found - $expected)}]
    if {$difference > $tolerance} { incr missed }
    if {$difference > [lindex $largest 0]} { set largest [list $difference $name $side] }
  }
}
close $stream
if {$compared == 0} { fail "no port slack was compared" }
set verdict [expr {$missed ? "FAIL" : "PASS"}]
if {$missed} { set failed 1 }
puts [format "handoff_check: %-9s %-5s %-2s ports %d port slacks compared, %d off by more than %.1f ps, largest %.2f ps (%s, %s)  %s" \
  $level $mode $corner $compared $missed $tolerance [lindex $largest 0] {*}[lrange $largest 1 2] $verdict]

if {$failed} { fail "$level $mode at $corner differs from the working constraints by more than $tolerance ps" }
puts "handoff_check: PASS, $level $mode at $corner"
