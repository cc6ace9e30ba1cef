#!/usr/bin/env bash
# Build a level's testbench in Verilator and in the four-state simulator, and run every entry of its plusargs

set -euo pipefail

design=$1
out=$2
simulator=${SIM:?SIM names the four-state simulator command}
threads=${BENCH_THREADS:-4}
seeds=${BENCH_SEEDS:-1}
trailer=${SIM_TRAILER:-^- }
mkdir -p "$out"

# read the design description
read_json() {
  python3 -c "import json,sys; d=json.load(open('$design')); print($1)"
}
bench_top=$(read_json "d['bench']['top']")
mapfile -t plusargs < <(read_json "'\n'.join(d['bench']['plusargs'])")
python3 - "$design" > "$out/files.f" <<'PYTHON'
import glob, json, sys
design = json.load(open(sys.argv[1]))
for folder in design["bench"]["inc"]:
    print("+incdir+" + folder)
for pattern in design["files"] + ["rtl/macros/*.sv"] + design["bench"]["files"]:
    for path in sorted(glob.glob(pattern)) or [pattern]:
        print(path)
PYTHON
# defines of this bench build, such as a model that reaches inside the design
for define in ${BENCH_DEFINES:-}; do
  echo "+define+$define" >> "$out/files.f"
done

failures=0

# run one build over every plusargs entry
check_runs() {
  local label=$1
  shift
  for entry in "${plusargs[@]}"; do
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    log=$out/$label.$name.log
    # shellcheck disable=SC2086
    # The simulators' own closing lines follow the bench's last line: Verilator's start with "- ", and SIM_TRAILER
    # matches the four-state simulator's.
    if "$@" $entry > "$log" 2>&1 && [ "$(grep -Ev -e '^- ' -e "$trailer" "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL" "$log"; then
      echo "bench: $label $name passed $(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')"
    else
      echo "bench: $label $name FAILED, see $log"
      failures=$((failures + 1))
    fi
  done
}

# build and run in Verilator
echo "bench: $bench_top in Verilator"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -f "$out/files.f" --top-module "$bench_top" --Mdir "$out/verilator" -o "$bench_top" > "$out/verilator_build.log" 2>&1 \
  || { tail -20 "$out/verilator_build.log"; echo "bench: Verilator build failed"; exit 1; }
check_runs verilator "$out/verilator/$bench_top"

# run in the four-state simulator
for seed in $(seq 1 "$seeds"); do
  echo "bench: $bench_top in the four-state simulator, seed $seed"
  # shellcheck disable=SC2086
  check_runs "four_state_seed$seed" $simulator -f "$out/files.f" --top "$bench_top" --seed "$seed"
done

echo "bench: $bench_top, $failures failed runs"
[ "$failures" -eq 0 ]
