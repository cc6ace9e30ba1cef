#!/usr/bin/env bash
# Timing build of the system testbench: the sign-off's bench files plus the port probes

set -euo pipefail

out=${1:?usage: tb/top/timing.sh OUT_FOLDER [TEST...]}
shift
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload wake)
threads=${BENCH_THREADS:-4}
rtl=${TIMING_RTL:-.}
mkdir -p "$out"

# list the design's files, with the RTL taken from another tree if asked
python3 - designs/afwd_top.json "$rtl" > "$out/files.f" <<'PYTHON'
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

# build once
echo "timing: building the system testbench with port probes"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
  -f "$out/files.f" --top-module afwd_top_tb --Mdir "$out/verilator" -o afwd_top_tb > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "timing: build failed"; exit 1; }

# run each test and collect its figures
failures=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  if "$out/verilator/afwd_top_tb" "+test=$test" +period_ns=0.943 > "$log" 2>&1 \
    && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "timing: $test passed $(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')"
  else
    echo "timing: $test FAILED $(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' '), see $log"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ]
