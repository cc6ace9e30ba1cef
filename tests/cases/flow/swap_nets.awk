# Bad placed netlist with two nets swapped
# Swaps the D nets of the first two flops whose names hold `pattern`. Run it with the netlist given twice:
#   awk -v pattern=u_inj_queue.beat_q -f swap_nets.awk afwd_port.v afwd_port.v > swapped.v

# find the D pins of the first two matching flops whose D nets are internal
# A D net that is an input of the block is passed by, since a swap with an input is far harder to decide.
NR == FNR {
  if ($1 == "input") {
    name = $NF
    sub(/;$/, "", name)
    inputs[name] = 1
  }
  if ($0 ~ /^ [A-Za-z]/ && index($0, pattern)) {
    inside = 1
    instance = $2
    sub(/^\\/, "", instance)
  }
  if (inside && found < 2 && match($0, /\.D\([^)]*\)/)) {
    candidate = substr($0, RSTART + 3, RLENGTH - 4)
    base = candidate
    sub(/\[.*$/, "", base)
    inside = 0
    if (!(base in inputs)) {
      found++
      line[found] = FNR
      net[found] = candidate
      flop[found] = instance
    }
  }
  next
}

# write the copy with the two nets exchanged
FNR == line[1] { sub(/\.D\([^)]*\)/, ".D(" net[2] ")") }
FNR == line[2] { sub(/\.D\([^)]*\)/, ".D(" net[1] ")") }
{ print }

END {
  if (found < 2) { print "swap_nets.awk: fewer than two flops match " pattern > "/dev/stderr"; exit 1 }
  printf "swap_nets.awk: swapped %s and %s on lines %d and %d\n", net[1], net[2], line[1], line[2] > "/dev/stderr"
  printf "swap_nets.awk: flops %s %s\n", flop[1], flop[2] > "/dev/stderr"
}
