# Swap two chain links of a netlist
#
# FIRST_FLOP=INSTANCE awk -f swap_links.awk NETLIST NETLIST > BROKEN
#
# The first flop takes its own output as scan input and the second flop takes the first one's scan input, so the
# chain loses one flop and the first flop is left in a loop of its own.

BEGIN { first = ENVIRON["FIRST_FLOP"] }

# name the instance whose pins follow
/^ [A-Za-z][A-Za-z0-9_]* .*\($/ || /^ [A-Za-z][A-Za-z0-9_]* .*\(\./ {
  instance = $2
}

# read the scan pins in the first pass
FNR == NR {
  if (match($0, /\.QN\([^)]*\)/)) qn[instance] = substr($0, RSTART + 4, RLENGTH - 5)
  if (match($0, /\.SI\([^)]*\)/)) {
    si[instance] = substr($0, RSTART + 4, RLENGTH - 5)
    driven_by[si[instance]] = instance
  }
  next
}

# find the second flop before the second pass
FNR == 1 {
  if (!(first in qn)) { print "swap_links: no flop " first > "/dev/stderr"; failed = 1; exit 1 }
  second = driven_by[qn[first]]
  if (second == "") { print "swap_links: no flop takes " first "'s output as scan input" > "/dev/stderr"; failed = 1; exit 1 }
  print "swap_links: " first " and " second > "/dev/stderr"
  swapped = 0
}

# rewrite the scan inputs of both flops
instance == first && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(" qn[first] ")"); swapped++ }
instance == second && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(" si[first] ")"); swapped++ }
{ print }

END {
  if (!failed && swapped != 2) { print "swap_links: " swapped " scan inputs rewritten, 2 expected" > "/dev/stderr"; exit 1 }
}
