# Judge the wake-up and relay figures of timing runs
#
# awk -v label=NAME -v wake_max=6 -v relay_max=9 -f timing_judge.awk LOG...
#
# Every figure must be printed as a whole number and stay within its limit. The worst over all logs is judged.

BEGIN {
  limit["wake_cycles"] = wake_max
  limit["relay_cycles"] = relay_max
  for (name in limit)
    if (limit[name] !~ /^[0-9]+$/) { print label ": no limit for " name; bad = 1 }
}

$1 == "FIGURE" && ($2 in limit) {
  if (NF != 3 || $3 !~ /^[0-9]+$/) { print label ": unreadable line in " FILENAME ": " $0; bad = 1; next }
  if (!($2 in worst) || $3 + 0 > worst[$2]) worst[$2] = $3 + 0
  seen[$2]++
}

END {
  for (name in limit) {
    if (!(name in worst)) { print label ": no " name " figure printed"; bad = 1; continue }
    over = worst[name] > limit[name]
    if (over) bad = 1
    print label ": " name " " worst[name] ", " (over ? "OVER" : "within") " the limit of " limit[name]
  }
  exit bad
}
