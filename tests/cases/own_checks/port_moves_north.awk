# Bad top DEF with u_port2 moved 20 um north, away from u_port1 and onto u_port3

/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $2 == "u_port2" && match($0, /\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " words[4] " " words[5] + 20000 " )")
  moved = 1
}
{ print }
END {
  if (!moved) { print "port_moves_north.awk: u_port2 not found" > "/dev/stderr"; exit 1 }
}
