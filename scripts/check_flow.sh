#!/usr/bin/env bash
# Flow check after placement

set -uo pipefail

# inputs of the placed level, each of which a test can replace
level=${1:?usage: check_flow.sh LEVEL}
root=${FLOW_ROOT:-build}/$level
setup_report=${CHECK_SETUP_REPORT:-$root/reports/place_check_setup.rpt}
logs=${CHECK_LOGS:-$(printf "$root/%s/%s.log " floorplan floorplan scan_swap scan_swap pdn pdn pins pins place place)}
placed_def=${CHECK_DEF:-$root/place/$level.def}
sdc=${CHECK_SDC:-constraints/$level.func.sdc}
port_views=${FLOW_PORT_VIEWS:-${FLOW_ROOT:-build}/afwd_port/abstract}
openroad=${OPENROAD:-openroad -exit -no_init -no_splash -threads 4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${CHECK_TIME_LIMIT:-900}

failures=0
fail() {
  echo "check_flow: FAIL, $*"
  failures=$((failures + 1))
}

echo "check_flow: $level"

# find the inputs
for file in $setup_report $logs $placed_def $sdc; do
  [ -f "$file" ] || fail "$file is missing"
done
if [ "$level" = afwd_top ]; then
  for file in "$port_views/afwd_port.lef" "$port_views/afwd_port_slow.lib"; do
    [ -f "$file" ] || fail "$file is missing"
  done
fi

# timing setup report
# A clean check_setup prints nothing, so every warning line is a fault, named with its first few pins.
if [ -f "$setup_report" ]; then
  echo "check_flow: timing setup in $setup_report"
  while IFS= read -r line; do
    case $line in
      *unconstrained\ endpoint*) kind="unconstrained endpoints" ;;
      *unclocked*) kind="unclocked registers" ;;
      *missing\ set_input_delay* | *missing\ set_output_delay*) kind="missing delays" ;;
      *) kind="timing setup" ;;
    esac
    pins=$(awk -v header="$line" '
      $0 == header { inside = 1; next }
      inside && /^  / { if (++count <= 3) printf "%s ", substr($0, 3); next }
      inside { exit }' "$setup_report")
    fail "$kind: ${line#Warning: } (${pins% })"
  done < <(grep -E '^[^[:space:]]' "$setup_report")
fi

# stage logs
# OpenSTA warns that an object is not found, and that a timing exception does nothing, when a pattern of the
# constraints matches nothing. A failed check_placement ends with a DPL error, and an error of any other kind
# leaves the stage's outputs stale.
for log in $logs; do
  [ -f "$log" ] || continue
  echo "check_flow: stage log $log"
  while IFS= read -r line; do
    fail "constraint matches nothing in $log: ${line#*:}"
  done < <(grep -nE '\[(WARNING|ERROR) STA-[0-9]+\] .*( not found\.| does nothing)' "$log")
  while IFS= read -r line; do
    fail "check_placement failed in $log: ${line#*:}"
  done < <(grep -nE '\[(WARNING|ERROR) DPL-[0-9]+\] .*checks? failed' "$log")
  while IFS= read -r line; do
    fail "stage error in $log: ${line#*:}"
  done < <(grep -nE '^\[ERROR [A-Z]+-[0-9]+\]' "$log" | grep -vE 'STA-[0-9]+\] .* not found|DPL-[0-9]+\] .*checks? failed')
done

# layout
# Read the placed DEF with the constraints, check the placement again and check the macros and the supply pins. The
# session prints each fault as a FAIL line and ends with a line of its own, without which the check did not run.
if [ -f "$placed_def" ] && [ -f "$sdc" ]; then
  echo "check_flow: layout in $placed_def with $sdc"
  session=$(mktemp -d)
  trap 'rm -rf "$session"' EXIT
  cat > "$session/layout.tcl" <<'EOF'
set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# read the views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ ${flavor}_SS_nldm] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "afwd_top"} {
  read_lef $::env(CHECK_PORT_VIEWS)/afwd_port.lef
  read_liberty $::env(CHECK_PORT_VIEWS)/afwd_port_slow.lib
}
read_def $::env(CHECK_DEF)
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "check_flow: FAIL, the constraints stop: $message"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {value} {
  global micron
  format %.3f [expr {double($value) / $micron}]
}

# placement legality
if {[catch {check_placement -verbose} message]} {
  puts "check_flow: FAIL, check_placement failed: $message"
}

# macros inside the core, apart and on the grid
# Every macro origin is snapped to the site width across and to 0.048 um up, which keeps the pins of the register
# files and of the ports on the tracks of the top.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
set step_y [expr {round(0.048 * $micron)}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "check_flow: FAIL, macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    puts "check_flow: FAIL, macro $name lies outside the core at ([microns [$box xMin]], [microns [$box yMin]])"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || ($x - $row_x) % $site_width || $y % $step_y} {
    puts "check_flow: FAIL, macro $name is off the grid at ([microns $x], [microns $y])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "check_flow: FAIL, macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supply pins
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unconnected]} {
  puts "check_flow: FAIL, [llength $unconnected] supply pins are unconnected ([join [lrange $unconnected 0 2] {, }])"
}

puts "check_flow: layout read, [llength [$block getInsts]] instances, [llength $macros] macros,\
  $supply_pins supply pins"
EOF
  # shellcheck disable=SC2086
  CHECK_LEVEL=$level CHECK_DEF=$placed_def CHECK_SDC=$sdc CHECK_PORT_VIEWS=$port_views \
    timeout "$time_limit" env $openroad "$session/layout.tcl" > "$session/layout.log" 2>&1
  status=$?
  while IFS= read -r line; do
    fail "${line#check_flow: FAIL, }"
  done < <(grep '^check_flow: FAIL, ' "$session/layout.log")
  while IFS= read -r line; do
    fail "constraint matches nothing in $sdc: $line"
  done < <(grep -E '\[(WARNING|ERROR) STA-[0-9]+\] .*( not found\.| does nothing)' "$session/layout.log")
  grep -E '^\[(WARNING|ERROR) DPL-' "$session/layout.log" | head -10
  summary=$(grep '^check_flow: layout read' "$session/layout.log")
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    tail -20 "$session/layout.log"
    fail "the layout check did not run to its end (exit $status)"
  else
    echo "$summary"
  fi
fi

# verdict
if [ $failures -gt 0 ]; then
  echo "check_flow: $level failed with $failures fault$([ $failures -gt 1 ] && echo s)"
  exit 1
fi
echo "check_flow: $level passed"
