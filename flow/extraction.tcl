# Via resistance for extraction
# The kit's technology LEF gives the cut layers no resistance, so extraction counted every via as a short. The kit's
# wire values (setRC.tcl, in kilo-ohms) give each via's resistance, and the sign-off's extraction sets the same
# values on the cut layers. Without them the flow's extraction put the scan clock trunk of run 17 up to 19 ps earlier
# at FF than the sign-off's did, and its repairs and the hand-off budgets were counted on those wires.
# Sourced after read_db by each stage that extracts.
proc set_via_resistance {rc_file} {
  set tech [ord::get_db_tech]
  set source [open $rc_file r]
  set vias {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} { error "extraction: $rc_file names cut layer $via, which the technology lacks" }
      $layer setResistance [expr {$kilo_ohms * 1000.0}]
      lappend vias "$via [format %.1f [expr {$kilo_ohms * 1000.0}]]"
    }
  }
  close $source
  if {![llength $vias]} { error "extraction: $rc_file gives no via resistance" }
  puts "extraction: via resistance in ohms: [join $vias {, }]"
}
set_via_resistance $platform/setRC.tcl
