# Bad port DEF with the first signal wire on M6 moved up to M7

/^NETS / { inside = 1 }
/^END NETS/ { inside = 0 }
inside && !moved && /^ +(\+ ROUTED|NEW) M6 \(/ {
  sub(/ M6 /, " M7 ")
  moved = 1
}
{ print }
END {
  if (!moved) { print "wire_on_m7.awk: no wire on M6 found" > "/dev/stderr"; exit 1 }
}
