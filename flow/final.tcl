# Final layout

source flow/corners.tcl
read_db $build/eco/$level.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl

# fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# database and DEF
# Both are written before extraction, which drops the router's patches.
set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/final.def

# netlist without supply pins, taps and fill, which have no function in the libraries
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $final/$level.v

# parasitics and timing
# The stage's own timing reads the router's extraction. The parasitics that the views, the hand-off and the own checks
# read ($level.spef) are extracted from final.def after this stage (flow/extract.tcl).
# Shorts stop extraction, and the final layout then has no parasitics of its own; the sign-off extracts again.
# An earlier run's file is removed first, so that nothing reads parasitics of another layout.
file delete -force $final/$level.router.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "final: no extraction ($message)"
  estimate_parasitics -placement
} else {
  write_spef $final/$level.router.spef
  read_spef $final/$level.router.spef
}
timing_summary final
