#!/usr/bin/env bash
# Cells per module of a synthesized level, against the planned size

set -euo pipefail
report=$1
planned=$2
[ -s "$report" ] || { echo "cell_report: no cell report $report"; exit 1; }

awk -v planned="$planned" '
  /^=== / { module = $2 }
  /^ +[0-9]+ +[0-9.]+ cells$/ && module != "" { cells[module] = $1; area[module] = $2 }
  /^ +[0-9]+ +[0-9.]+ +[A-Z]*DFF|^ +[0-9]+ +[0-9.]+ +SDF/ { registers[module] += $1 }
  END {
    if (!("design" in cells)) { print "cell_report: no design total in the report"; exit 1 }
    printf "%-40s %8s %10s %9s\n", "module", "cells", "registers", "area_um2"
    for (name in cells) if (name != "design") printf "%-40s %8d %10d %9.1f\n", name, cells[name], registers[name], area[name] | "sort -k2 -n -r"
    close("sort -k2 -n -r")
    printf "%-40s %8d %10s %9.1f\n", "total", cells["design"], "", area["design"]
    printf "planned %d cells: %+.0f%%\n", planned, 100.0 * (cells["design"] - planned) / planned
  }' "$report"
