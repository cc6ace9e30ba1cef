# Bad placed netlist with a lockup latch read as data
# Joins the D pin of the first flop whose scan input comes from a lockup latch to that latch's output. Run it with the
# netlist given twice:
#   awk -f lockup_reader.awk afwd_port.v afwd_port.v > lockup_reader.v

# find the flop behind the first lockup latch
NR == FNR {
  if ($0 ~ /^ [A-Za-z]/) data_line = 0
  if (match($0, /\.D\([^)]*\)/)) data_line = FNR
  if (!line && data_line && match($0, /\.SI\(scan_lockup_[0-9_]+_q\)/)) {
    latch_net = substr($0, RSTART + 4, RLENGTH - 5)
    line = data_line
  }
  next
}

# write the copy with the latch on that D pin
FNR == line { sub(/\.D\([^)]*\)/, ".D(" latch_net ")") }
{ print }

END {
  if (!line) { print "lockup_reader.awk: no flop reads a lockup latch" > "/dev/stderr"; exit 1 }
  printf "lockup_reader.awk: D on line %d now reads %s\n", line, latch_net > "/dev/stderr"
}
