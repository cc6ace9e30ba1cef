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
REMOVE_PORTS=${REMOVE_PORTS:-}
THREADS=${THREADS:-4}
BUDGET_SECONDS=${BUDGET_SECONDS:-3600}

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real level folder and finds every input one folder below.
level=$(realpath "$LEVEL_DIR")
mkdir -p "$level/equiv"
[ -f "$level/$NETLIST" ] || { echo "equiv.sh: no netlist $level/$NETLIST"; exit 1; }
echo "equiv.sh: $TOP, $NETLIST against the RTL in $level"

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
  -o "$level/equiv/ref.v" --findings "$level/equiv/ref.findings" $sources > "$level/equiv/ref.log" 2>&1 \
  || { tail -20 "$level/equiv/ref.log"; exit 1; }

# hints from the same synthesis run, with clock gates if it inferred any
hints=$(dirname "$NETLIST")/hints
[ -d "$level/$hints" ] || hints=$(dirname "$NETLIST")/stages
[ -d "$level/$hints" ] || { echo "equiv.sh: no hints or stages beside $NETLIST"; exit 1; }

# job file
job=$level/equiv/job.yaml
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
  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"
  echo "  - ['$NETLIST', 'equiv/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quote_list $LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $CLOCKS)"
  echo "hints: ['$hints']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_SECONDS"
  echo "report_json: 'equiv/report.json'"
  echo "log_file: 'equiv/eqcheck.log'"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$CONSTANTS" ]; then
    echo "constants: {$CONSTANTS}"
  fi
  # keys that the hints ask for, such as clock_gates: as_enables
  sed -n 's/^# the job needs \(.*\)$/\1/p' "$level/$hints/hints.lec" 2>/dev/null | tr ',' '\n' | sed 's/^ *//'
} > "$job"

# Only exit 0 is a pass. 1 is a difference, and 2 and up give no answer.
cd "$level"
status=0
eqcheck --config equiv/job.yaml > equiv/run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference' equiv/run.log || tail -5 equiv/run.log
echo "equiv.sh: exit $status"
exit $status
