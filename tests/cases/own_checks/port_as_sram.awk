# Bad top DEF with u_port7 placed as an SRAM, so the block holds seven ports

/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $2 == "u_port7" && $3 == "afwd_port" {
  sub(/ afwd_port/, " fakeram7_128x64")
  changed = 1
}
{ print }
END {
  if (!changed) { print "port_as_sram.awk: u_port7 not found" > "/dev/stderr"; exit 1 }
}
