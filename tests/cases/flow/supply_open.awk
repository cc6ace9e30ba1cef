# Bad placed DEF with open supply pins
# Drops the connection of every cell's VDD pin from the special nets.

/^SPECIALNETS / { inside = 1 }
/^END SPECIALNETS/ { inside = 0 }
inside && /^ *- VDD / {
  if (!sub(/ \( \* VDD \)/, "")) { print "supply_open.awk: no ( * VDD ) connection" > "/dev/stderr"; failed = 1 }
}
{ print }
END { exit failed }
