#!/usr/bin/env bash
# Timing build of the system testbench: the sign-off's bench files plus the port probes, on RTL or netlists

set -euo pipefail

out=${1:?usage: tb/top/timing.sh OUT_FOLDER [TEST...]}
shift
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload wake)
threads=${BENCH_THREADS:-4}
rtl=${TIMING_RTL:-.}
mkdir -p "$out"

# list the design's files, with the RTL taken from another tree if asked
list_rtl() {
  python3 - designs/afwd_top.json "$rtl" <<'PYTHON'
import glob, json, os, sys
design = json.load(open(sys.argv[1]))
rtl = sys.argv[2]
for folder in design["bench"]["inc"]:
    print("+incdir+" + folder)
for pattern in design["files"] + ["rtl/macros/*.sv"]:
    for path in sorted(glob.glob(os.path.join(rtl, pattern))):
        print(path)
for path in design["bench"]["files"] + ["tb/top/afwd_top_probe.sv"]:
    print(path)
PYTHON
}

# list the final netlists of both levels, the cell models and the macro models
list_gates() {
  local kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  local file
  local level
  for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v tb/scan/scan_cells.v \
      rtl/macros/fakeram7_128x64.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/DFFASRHQNx1_ASAP7_75t_R.sv; do
    [ -f "$file" ] || { echo "timing: cannot run, no $file" >&2; return 1; }
    echo "$file"
  done

  # Map every threshold flavour to the RVT model of the same cell. An unchanged copy keeps its date, so that
  # Verilator skips a build whose inputs are all identical.
  for level in afwd_port afwd_top; do
    file=$netlists/$level/final/$level.v
    [ -f "$file" ] || { echo "timing: cannot run, no netlist $file" >&2; return 1; }
    sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_(SL|L)\b/\1_R/g' "$file" > "$out/$level.new" || return 1
    if cmp -s "$out/$level.new" "$out/$level.v"; then
      rm "$out/$level.new"
    else
      mv "$out/$level.new" "$out/$level.v"
    fi
    echo "$out/$level.v"
  done

  python3 - designs/afwd_top.json <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
for folder in design["bench"]["inc"]:
    print("+incdir+" + folder)
for path in design["bench"]["files"] + ["tb/top/afwd_top_probe_gates.sv"]:
    print(path)
PYTHON
}

netlists=${TIMING_NETLISTS:-}
if [ -z "$netlists" ]; then
  list_rtl > "$out/files.f"
  label="port probes"
  options=()
  run_seconds=${TIMING_RUN_SECONDS:-3600}
else
  list_gates > "$out/files.f" || exit 2
  label="the final netlists of $netlists and gate-level port probes"

  # split the large model into many C++ files
  options=(-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --output-split 20000 --output-split-cfuncs 2000)
  run_seconds=${TIMING_RUN_SECONDS:-7200}
fi

# build once
echo "timing: building the system testbench with $label"
start=$SECONDS
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
  "${options[@]}" -f "$out/files.f" --top-module afwd_top_tb --Mdir "$out/verilator" -o afwd_top_tb \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "timing: build failed"; exit 1; }
echo "timing: built in $((SECONDS - start)) s"

# run each test and collect its figures, a run past its time limit fails
failures=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$SECONDS
  status=0
  timeout "$run_seconds" "$out/verilator/afwd_top_tb" "+test=$test" +period_ns=0.943 > "$log" 2>&1 || status=$?
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "timing: $test passed in $((SECONDS - start)) s $figures"
  elif [ "$status" -eq 124 ]; then
    echo "timing: $test FAILED, not finished in $run_seconds s, see $log"
    failures=$((failures + 1))
  else
    echo "timing: $test FAILED after $((SECONDS - start)) s $figures, see $log"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ]
