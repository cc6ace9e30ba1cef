# Standard-cell power of one activity window

proc setting {name} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    return $::env($name)
}

set libs [setting POWER_LIBS]
set netlists [setting POWER_NETLISTS]
set top [setting POWER_TOP]
set spef [setting POWER_SPEF]
set part_spefs [setting POWER_PART_SPEFS]
set sdc [setting POWER_SDC]
set saif [setting POWER_SAIF]
set scope [setting POWER_SCOPE]
set macro_pattern [setting POWER_MACRO_CELLS]
set out [setting POWER_OUT]
foreach path [concat $libs $netlists $spef $sdc $saif [lmap {part file} $part_spefs {set file}]] {
    if {![file readable $path]} { error "cannot read $path" }
}

# design
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design $top

# parasitics
# Each hardened part was extracted on its own, so its SPEF is read below each of its instances.
read_spef $spef
foreach {part file} $part_spefs { read_spef -path $part $file }
puts "parasitics from $spef"

# count the drivers without parasitics
with_output_to_variable parasitics_text { report_parasitic_annotation }
puts $parasitics_text
if {![regexp {Found (\d+) unannotated drivers} $parasitics_text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $parasitics_text -> partial]} {
    error "no count in the parasitics annotation report"
}

# constraints
read_sdc $sdc
report_clock_properties
set clocks {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clocks [get_property $clock full_name] [get_property $clock period] [get_full_name $source]
    }
}

# The power engine gives every pin of a clock network its clock's full rate and ignores the simulated toggles
# there, which would hide the regional gates. The clocks are removed after the SDC has been read, so that every
# pin takes its simulated activity. Loads, drivers and case values stay. The clock tree is not marked as built
# for the SDC, so no port delay names a register pin, because deleting a clock behind such a delay crashes the timer.
delete_clock [all_clocks]

# activity
read_saif -scope $scope $saif
report_activity_annotation

# origin of each pin's activity
set origins [dict create]
set pin_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin direction] ni {input output}} continue
        dict incr origins [lindex [get_property $pin activity] 2]
        incr pin_count
    }
}
puts "pins $pin_count, activity from: $origins"

# power
with_output_to_variable design_text { report_power -digits 6 }
puts $design_text
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $design_text -> internal switching leakage total]} {
    error "no total in the power report"
}

# macros
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ $macro_pattern" *]
set macro_total 0.0
if {[llength $macros] > 0} {
    # An instance report does not reach with_output_to_variable, so it goes through a file.
    report_power -digits 9 -instances $macros > $out.macros
    set stream [open $out.macros]
    set macro_text [read $stream]
    close $stream
    foreach line [split $macro_text \n] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> power] && [string is double -strict $power]} {
            set macro_total [expr {$macro_total + $power}]
        }
    }
}
puts "macros [llength $macros], [format %.6f [expr {$macro_total * 1e3}]] mW"

# results
set stream [open $out w]
puts $stream "pins $pin_count"
puts $stream "spef $spef"
puts $stream "drivers_unannotated $unannotated"
puts $stream "drivers_partial $partial"
dict for {origin count} $origins { puts $stream "pins_$origin $count" }
foreach {name period source} $clocks {
    set object [get_ports -quiet $source]
    if {$object eq ""} { set object [get_pins $source] }
    set rate [lindex [get_property $object activity] 0]
    puts $stream "clock $name $period $rate"
}
puts $stream "internal_w $internal"
puts $stream "switching_w $switching"
puts $stream "leakage_w $leakage"
puts $stream "total_w $total"
puts $stream "macros [llength $macros]"
puts $stream "macro_w $macro_total"
close $stream
puts "power: results in $out"
