# PCS pin on the inner edge

# move pcs_rx_data[0] of a placed port from the west edge to the east edge
/^DIEAREA/ { width = $7 }
/^ *- pcs_rx_data\[0\] \+ NET/ { moving = 1 }
moving && /\+ LAYER/ { half = $9 }
moving && /\+ PLACED/ {
  sub(/\( [0-9-]+ /, "( " width - half " ")
  moving = 0
}
{ print }
