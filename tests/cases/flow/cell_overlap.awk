# Bad placed DEF with two cells overlapping
# Moves the second placed standard cell onto the first.

# find the first two placed cells
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && /\+ PLACED \(/ && moved < 2 {
  moved++
  if (moved == 1) {
    match($0, /\+ PLACED \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/)
    location = substr($0, RSTART, RLENGTH)
  } else {
    sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, location)
    print "cell_overlap.awk: moved " $2 " to " location > "/dev/stderr"
  }
}
{ print }
END { if (moved < 2) { print "cell_overlap.awk: fewer than two placed cells" > "/dev/stderr"; exit 1 } }
