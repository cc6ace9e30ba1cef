# Bad port SPEF whose pcs_rx_clk root net has 5000 times its resistance

$1 ~ /^\*[0-9]+$/ && $2 == "pcs_rx_clk" && !id { id = $1 }
$1 == "*D_NET" { inside = ($2 == id) }
inside && /^\*RES/ { resistors = 1 }
inside && /^\*END/ { resistors = 0; inside = 0 }
resistors && NF == 4 && $1 ~ /^[0-9]+$/ {
  $4 = $4 * 5000
  scaled++
}
{ print }
END {
  if (!scaled) { print "resistive_clock_root.awk: no resistor of pcs_rx_clk found" > "/dev/stderr"; exit 1 }
}
