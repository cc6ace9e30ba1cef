# Synthesis of one level

# settings from the environment
proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: environment variable $name is not set"
  }
  return $::env($name)
}

# An optional setting that is set but empty stays empty, so CLOCK_GATE="" turns inference off.
proc optional {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set top [required TOP]
set out [required OUT]
file mkdir $out
puts "synth.tcl: $top into $out"

set_thread_count [optional THREADS 4]

# libraries, standard cells first and macros last
foreach lib [required LIBS] {
  read_liberty $lib
}
set_dont_use [optional DONT_USE ""]
set_tie_cells -high [optional TIE_HIGH "TIEHIx1_ASAP7_75t_R H"] -low [optional TIE_LOW "TIELOx1_ASAP7_75t_R L"]

# wire estimate
foreach lef [optional LEFS ""] {
  read_lef $lef
}
set rc_file [optional RC_FILE ""]
if {$rc_file ne ""} {
  flow_source $rc_file
}

# register arrays up to the injection queue's 16 beats stay flops
set_memory_limit [optional MEMORY_LIMIT 16384]

# keep every register as written, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# infer clock gates for enabled registers
set clock_gate [optional CLOCK_GATE ICGx1_ASAP7_75t_R]
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate
}

# keep modules apart so the cell report counts each one
set keep_modules [optional KEEP_MODULES ""]
if {$keep_modules eq "all"} {
  set_keep_hierarchy -all -across
} elseif {$keep_modules ne ""} {
  set_keep_hierarchy {*}$keep_modules
}

# sources from the file list, one path a line
set list_file [required FILES]
set channel [open $list_file r]
set sources {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $channel
puts "synth.tcl: [llength $sources] sources from $list_file"

# Partitions hardened on their own stay as instances. Their Liberty, if given in LIBS, times them.
set box_options {}
foreach module [optional BLACKBOX ""] {
  lappend box_options -blackbox $module
}
read_rtl -top $top {*}$box_options {*}$sources

# constraints
set sdc [optional SDC ""]
if {$sdc ne ""} {
  set sdc_dir [optional SDC_DIR ""]
  if {$sdc_dir ne ""} {
    read_sdc -read_dir $sdc_dir $sdc
  } else {
    read_sdc $sdc
  }
} else {
  puts "synth.tcl: no SDC given, building for area"
}

synthesize -stages $out/stages
if {$clock_gate ne ""} {
  write_hints $out/hints
}

# reports and netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/synth.v
puts "synth.tcl: wrote $out/synth.v"
