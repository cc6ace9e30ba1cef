# Bad placed top DEF with three illegal macros
# Moves the first port partition out past the west edge of the die (on the site grid), the second register file onto
# the first and the weight table 1 nm to the east, off the grid.

function move(x, y) {
  sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x " " y " )")
  print "macro_moves.awk: moved " $2 " to ( " x " " y " )" > "/dev/stderr"
  moves++
}

/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && match($0, /\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  x = words[4]
  y = words[5]

  # port partition outside the die
  if ($3 == "afwd_port" && !port_moved) { port_moved = 1; move(-199260, y) }

  # register file on top of another
  else if ($3 == "fakeregfile_128x64" && regfiles < 2) {
    regfiles++
    if (regfiles == 1) { first_x = x; first_y = y } else move(first_x, first_y)
  }

  # weight table off the grid
  else if ($3 == "fakeram7_128x64" && !ram_moved) { ram_moved = 1; move(x + 1, y) }
}
{ print }
END { if (moves != 3) { print "macro_moves.awk: made " moves " of 3 moves" > "/dev/stderr"; exit 1 } }
