# Extraction of a final layout
# The router's own extraction ignores the cut layers' resistance, and on run 17's layouts it gave other parasitics
# than the sign-off's extraction of the same DEF (tools/README.rst). OpenROAD reads the final DEF here and extracts
# it with the kit's rules and via resistance, so that the views, the hand-off and the own checks time the wires as the
# sign-off does.
set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(FLOW_EXTRACT_LEFS) { read_lef $lef }
read_def $::env(FLOW_EXTRACT_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "extract: the DEF holds [$block getName], not $level" }
source flow/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
puts "extract: $level, [llength [$block getNets]] nets, parasitics in $::env(FLOW_EXTRACT_SPEF)"
