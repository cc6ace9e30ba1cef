# Bad port DEF with every RVT cell swapped to its SLVT twin

/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $3 ~ /_ASAP7_75t_R$/ {
  sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ")
  swapped++
}
{ print }
END {
  if (!swapped) { print "swap_to_slvt.awk: no RVT cell found" > "/dev/stderr"; exit 1 }
  print "swap_to_slvt.awk: swapped " swapped " cells" > "/dev/stderr"
}
