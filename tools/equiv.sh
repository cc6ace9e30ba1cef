#!/usr/bin/env bash
# Equivalence of a netlist with its RTL

set -euo pipefail

: "${TOP:?TOP is not set}"
: "${FILES:?FILES is not set}"
: "${LIBS:?LIBS is not set}"
: "${LEVEL_DIR:?LEVEL_DIR is not set}"
: "${CLOCKS:?CLOCKS is not set}"
NETLIST=${NETLIST:-synth/synth.v}
BLACKBOX=${BLACKBOX:-}
CONSTANTS=${CONSTANTS:-}
RESET=${RESET:-}
RESET_CYCLES=${RESET_CYCLES:-8}
REMOVE_PORTS=${REMOVE_PORTS:-}
HINTS=${HINTS:-}
WORK=${WORK:-equiv}
THREADS=${THREADS:-4}
BUDGET_SECONDS=${BUDGET_SECONDS:-3600}

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real level folder and finds every input one folder below.
level=$(realpath "$LEVEL_DIR")
rm -rf "${level:?}/$WORK"
mkdir -p "$level/$WORK"
[ -f "$level/$NETLIST" ] || { echo "equiv.sh: no netlist $level/$NETLIST"; exit 1; }
echo "equiv.sh: $TOP, $NETLIST against the RTL in $level/$WORK"

# reference from the RTL
sources=$(grep -v -E '^[[:space:]]*(#|//|$)' "$FILES")
lib_options=()
for lib in $LIBS; do
  lib_options+=(--lib "$lib")
done
box_options=()
for module in $BLACKBOX; do
  box_options+=(--blackbox "$module")
done
port_options=()
for port in $REMOVE_PORTS; do
  port_options+=(--remove-port "$port")
done
# shellcheck disable=SC2086
gatesyn ref --top "$TOP" "${lib_options[@]}" "${box_options[@]}" "${port_options[@]}" \
  -o "$level/$WORK/ref.v" --findings "$level/$WORK/ref.findings" $sources > "$level/$WORK/ref.log" 2>&1 \
  || { tail -20 "$level/$WORK/ref.log"; exit 1; }

# Make x a don't-care where the reference holds one. An x of the RTL, such as a read past the end of an array, is
# some fixed choice in the netlist, and under golden_x: free the netlist would have to match every value of it.
golden_x=free
x_findings=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$level/$WORK/ref.findings" || true)
if [ -n "$x_findings" ]; then
  golden_x=dont_care
  echo "equiv.sh: the reference holds x, so x is a don't-care:"
  echo "$x_findings" | sed 's/^/  /'
fi

# copy of the netlist without the removed ports
# Each removed output becomes a wire, so that the cells that drove it stay and the copy still reads. A port that is
# not found in both the port list and the declarations stops the check.
candidate=$NETLIST
if [ -n "$REMOVE_PORTS" ]; then
  candidate=$WORK/$(basename "$NETLIST")
  awk -v ports="$REMOVE_PORTS" '
    BEGIN { count = split(ports, list, " "); for (i = 1; i <= count; i++) wanted[list[i]] = 1 }
    state == 0 && /^[[:space:]]*module[[:space:]]/ { state = 1; header = "" }
    state == 1 {
      header = header $0 " "
      if (index($0, ";") == 0) next
      state = 2
      start = index(header, "(")
      finish = length(header)
      while (substr(header, finish, 1) != ")") finish--
      total = split(substr(header, start + 1, finish - start - 1), names, ",")
      kept = ""
      for (i = 1; i <= total; i++) {
        name = names[i]
        gsub(/[[:space:]]/, "", name)
        if (name in wanted) { listed[name] = 1; continue }
        kept = kept (kept == "" ? "" : ",\n    ") name
      }
      print substr(header, 1, start) kept ");"
      next
    }
    state == 2 && /^[[:space:]]*output[[:space:]]/ {
      line = $0
      sub(/;[[:space:]]*$/, "", line)
      name = line
      sub(/^.*[[:space:]\]]/, "", name)
      if (name in wanted) { sub(/output/, "wire"); declared[name] = 1 }
    }
    { print }
    END {
      for (name in wanted) if (!(name in listed) || !(name in declared)) {
        print "equiv.sh: port " name " is not an output of the netlist" > "/dev/stderr"
        failed = 1
      }
      exit failed
    }' "$level/$NETLIST" > "$level/$candidate"
fi

# hints from the synthesis run of the netlist, with clock gates if it inferred any
hints=${HINTS:-$(dirname "$NETLIST")/hints}
[ -d "$level/$hints" ] || hints=$(dirname "$NETLIST")/stages
[ -d "$level/$hints" ] || { echo "equiv.sh: no hints or stages for $NETLIST"; exit 1; }

# job file
job=$level/$WORK/job.yaml
quote_list() {
  local first=1
  printf '['
  for item in "$@"; do
    [ $first = 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}
# shellcheck disable=SC2086
{
  echo "input_paths:"
  echo "  - ['$WORK/ref.v', '$WORK/ref.v.boxes']"
  echo "  - ['$candidate', '$WORK/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quote_list $LIBS)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $CLOCKS)"
  echo "hints: ['$hints']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_SECONDS"
  echo "report_json: '$WORK/report.json'"
  echo "log_file: '$WORK/eqcheck.log'"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$CONSTANTS" ]; then
    echo "constants: {$CONSTANTS}"
  fi
  if [ -n "$RESET" ]; then
    echo "reset: {$RESET}"
    echo "reset_cycles: $RESET_CYCLES"
  fi
  # keys that the hints ask for, such as clock_gates: as_enables
  sed -n 's/^# the job needs \(.*\)$/\1/p' "$level/$hints/hints.lec" 2>/dev/null | tr ',' '\n' | sed 's/^ *//'
} > "$job"

# Only exit 0 is a pass. 1 is a difference, and 2 and up give no answer.
cd "$level"
status=0
eqcheck --config "$WORK/job.yaml" > "$WORK/run.log" 2>&1 || status=$?
grep -E 'Verdict|Found difference' "$WORK/run.log" || tail -5 "$WORK/run.log"
echo "equiv.sh: exit $status"
exit $status
