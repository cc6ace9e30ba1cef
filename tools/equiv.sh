#!/usr/bin/env bash
# Equivalence of a netlist with its RTL

set -Eeuo pipefail

# A set-up fault ends with 5, so that it is never read as a difference (1) or a proof (0).
trap 'exit 5' ERR

: "${TOP:?TOP is not set}"
: "${FILES:?FILES is not set}"
: "${LIBS:?LIBS is not set}"
: "${LEVEL_DIR:?LEVEL_DIR is not set}"
: "${CLOCKS:?CLOCKS is not set}"
NETLIST=${NETLIST:-synth/synth.v}
SOURCE=${SOURCE:-}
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
[ -f "$level/$NETLIST" ] || { echo "equiv.sh: no netlist $level/$NETLIST"; exit 5; }
[ -z "$SOURCE" ] || [ -f "$level/$SOURCE" ] || { echo "equiv.sh: no source netlist $level/$SOURCE"; exit 5; }
echo "equiv.sh: $TOP, $NETLIST against the RTL in $level/$WORK"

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

# keys that both jobs share
# shellcheck disable=SC2086
common_keys() {
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quote_list $LIBS)"
  echo "clock: $(quote_list $CLOCKS)"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_SECONDS"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$CONSTANTS" ]; then
    echo "constants: {$CONSTANTS}"
  fi
}

# copy of a netlist without the removed ports
# Each removed output becomes a wire, so that the cells that drove it stay and the copy still reads. A port that is
# not found in both the port list and the declarations stops the check.
remove_ports() {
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
    }' "$level/$1" > "$level/$2"
}

candidate=$NETLIST
if [ -n "$REMOVE_PORTS" ]; then
  candidate=$WORK/$(basename "$NETLIST")
  remove_ports "$NETLIST" "$candidate"
fi

# Compare the layout with the synthesized netlist that it started from, register by register. Layout keeps every
# register under its synthesis name, so a register whose data, clock or enable changed is a difference here at once,
# where the job against the RTL has to find a run that shows it at a port. Scan stitching adds lockup latches, which
# have no partner: in this copy each one becomes a wire from D to Q. A latch whose output reaches anything but a scan
# input (SI) stops the check, since with scan_en held at 0 nothing else may read it.
if [ -n "$SOURCE" ]; then
  source_copy=$WORK/source.v
  layout_copy=$WORK/layout.v
  if [ -n "$REMOVE_PORTS" ]; then
    remove_ports "$SOURCE" "$source_copy"
  else
    cp "$level/$SOURCE" "$level/$source_copy"
  fi
  awk '
    NR == FNR {
      if ($0 ~ /^ *[A-Za-z0-9_]+ +scan_lockup_[0-9_]+ *\(/) { inside = 1; latch = $2 }
      if (inside && match($0, /\.Q\([^)]*\)/)) q[substr($0, RSTART + 3, RLENGTH - 4)] = latch
      if (inside && index($0, ";")) inside = 0
      next
    }
    FNR == 1 {
      for (net in q) {
        pattern[net] = net
        gsub(/[\\.$\[\]]/, "\\\\&", pattern[net])
        pattern[net] = "\\(" pattern[net] "\\)"
      }
    }
    {
      for (net in q) if (match($0, pattern[net])) {
        pin = substr($0, 1, RSTART - 1)
        sub(/^.*\./, "", pin)
        if (pin != "SI" && pin != "Q") {
          print "equiv.sh: " q[net] " drives " pin ", not only scan inputs" > "/dev/stderr"
          failed = 1
        }
      }
    }
    /^ *[A-Za-z0-9_]+ +scan_lockup_[0-9_]+ *\(/ { holding = 1; text = "" }
    holding {
      text = text $0
      if (!index($0, ";")) next
      holding = 0
      d = text
      sub(/.*\.D\(/, "", d)
      sub(/\).*/, "", d)
      out = text
      sub(/.*\.Q\(/, "", out)
      sub(/\).*/, "", out)
      print " assign " out " = " d ";"
      bypassed++
      next
    }
    { print }
    END {
      if (!failed) printf "equiv.sh: %d lockup latches taken as wires for the comparison by registers\n", bypassed > "/dev/stderr"
      exit failed
    }' "$level/$candidate" "$level/$candidate" > "$level/$layout_copy"

  # shellcheck disable=SC2086
  {
    echo "input_paths:"
    echo "  - ['$source_copy']"
    echo "  - ['$layout_copy']"
    echo "mode: strict"
    echo "report_json: '$WORK/registers.json'"
    echo "log_file: '$WORK/registers.log'"
    common_keys
  } > "$level/$WORK/registers.yaml"

  echo "equiv.sh: $NETLIST against $SOURCE, register by register"
  status=0
  (cd "$level" && eqcheck --config "$WORK/registers.yaml" > "$WORK/registers_run.log" 2>&1) || status=$?
  grep -E 'Verdict|Found difference' "$level/$WORK/registers_run.log" || tail -5 "$level/$WORK/registers_run.log"
  if [ $status -eq 1 ]; then
    echo "equiv.sh: the layout differs from $SOURCE register by register, so the job against the RTL is not run"
  elif [ $status -ne 0 ]; then
    echo "equiv.sh: no answer register by register (exit $status), so the job against the RTL is not run"
  fi
  if [ $status -ne 0 ]; then
    echo "equiv.sh: exit $status"
    exit $status
  fi
fi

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
  || { tail -20 "$level/$WORK/ref.log"; exit 5; }

# Make x a don't-care where the reference holds one. An x of the RTL, such as a read past the end of an array, is
# some fixed choice in the netlist, and under golden_x: free the netlist would have to match every value of it.
golden_x=free
x_findings=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$level/$WORK/ref.findings" || true)
if [ -n "$x_findings" ]; then
  golden_x=dont_care
  echo "equiv.sh: the reference holds x, so x is a don't-care:"
  echo "$x_findings" | sed 's/^/  /'
fi

# hints from the synthesis run of the netlist, with clock gates if it inferred any
hints=${HINTS:-$(dirname "$NETLIST")/hints}
[ -d "$level/$hints" ] || hints=$(dirname "$NETLIST")/stages
[ -d "$level/$hints" ] || { echo "equiv.sh: no hints or stages for $NETLIST"; exit 5; }

# job file
job=$level/$WORK/job.yaml
{
  echo "input_paths:"
  echo "  - ['$WORK/ref.v', '$WORK/ref.v.boxes']"
  echo "  - ['$candidate', '$WORK/ref.v.boxes']"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "hints: ['$hints']"
  echo "report_json: '$WORK/report.json'"
  echo "log_file: '$WORK/eqcheck.log'"
  common_keys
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
