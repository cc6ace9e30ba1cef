#!/usr/bin/env bash
# Gate-level activity windows
set -euo pipefail

design=$1
out=$2
shift 2
netlists=("$@")
threads=${THREADS:-4}
models=${MODELS:?cell models file}
extra=${EXTRA_SOURCES:-}
hier=${HIER_CONFIG:-}
build_limit=${BUILD_LIMIT_S:-3600}
run_limit=${RUN_LIMIT_S:-3600}

# cap the memory of every build and run
if [[ -n ${MEMORY_KB:-} ]]; then
    ulimit -v "$MEMORY_KB"
    echo "power sim: virtual memory limited to $MEMORY_KB kB"
fi

# bench sources from the design description
mapfile -t bench < <(python3 - "$design" <<'PY'
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
print(bench["top"])
for path in bench["inc"]:
    print("-I" + path)
for path in bench["files"]:
    print(path)
PY
)
top=${bench[0]}
for path in "${netlists[@]}" "$models" $extra $hier; do
    [[ -r $path ]] || { echo "power sim: cannot read $path"; exit 1; }
done
options=()
[[ -z $hier ]] || options=(--hierarchical "$hier")

# copy the sources
# The build takes up to an hour in a tree where others work, and Verilator verilates a hierarchical block again in
# the compile step when one of its sources has changed since. The bench is built from copies taken here, so that it
# is built whole from one state of the tree.
mkdir -p "$out"
out=$(cd "$out" && pwd)
src=$out/src
rm -rf "$src"
mkdir -p "$src"
copy() {
    mkdir -p "$src/$(dirname "$1")"
    cp -p "$1" "$src/$1"
}
for path in rtl/afwd_pkg.sv $extra $hier tb/power/power_main.cpp tb/power/power_print.h "${bench[@]:1}"; do
    if [[ $path == -I* ]]; then
        for file in "${path#-I}"/*; do [[ ! -f $file ]] || copy "$file"; done
    else
        copy "$path"
    fi
done
copied=()
for path in "${netlists[@]}"; do
    name=$(basename "$path")
    [[ ! -e $src/$name ]] || { echo "power sim: two netlists named $name"; exit 1; }
    cp -p "$path" "$src/$name"
    copied+=("$name")
    echo "power sim: netlist $path, sha256 $(sha256sum "$path" | cut -c1-16)"
done

# trace the cells' pins only
# The activity file needs the pins of each cell. The models' own nets and state (the scan flops' muxes, each flop's
# second copy) made two thirds of the trace code, so they are declared with tracing off. Their random start values
# are keyed by name, so the pins keep the values they had with everything traced.
traced_models=models_pins_traced.v
awk '
    /^module / {
        header = $0
        if (header !~ /\);[ \t]*$/) { print "power sim: module header on more than one line: " header > "/dev/stderr"; failed = 1; exit }
        sub(/^module[^(]*\(/, "", header); sub(/\);[ \t]*$/, "", header); gsub(/[ \t]/, "", header)
        split(header, names, ",")
        delete pins
        for (i in names) pins[names[i]] = 1
        off = 0; modules++
        print; next
    }
    /^endmodule/ { if (off) print "/*verilator tracing_on*/"; off = 0; print; next }
    !off && /^[ \t]*(wire|reg)[ \t]/ {
        name = $NF; sub(/;$/, "", name)
        if (!(name in pins)) { print "/*verilator tracing_off*/"; off = 1; hidden++ }
    }
    { print }
    END {
        if (failed) exit 1
        printf "power sim: %d cell models, %d with internal signals left out of the trace\n", modules, hidden > "/dev/stderr"
    }
' "$models" > "$src/$traced_models"
cd "$src"

# progress of a long step
ticker() {
    local what=$1 began=$2
    while sleep 300; do
        echo "power sim: $what, $(( $(date +%s) - began )) s so far"
    done
}
ticker_job=
trap '[[ -z $ticker_job ]] || kill "$ticker_job" 2>/dev/null' EXIT

# stop at a time limit or a failure
check_step() {
    local status=$1 what=$2 limit=$3
    if [[ $status == 124 || $status == 137 ]]; then
        tail -10 "$out/build.log"
        echo "power sim: $what stopped after the limit of $limit s"
        exit 1
    elif [[ $status != 0 ]]; then
        tail -30 "$out/build.log"
        echo "power sim: $what failed"
        exit 1
    fi
}

# verilate
# The model is verilated first and compiled by its own make. Verilator's --build with make -j runs the
# verilation of a hierarchical block twice at once, both runs writing the same folder.
rm -rf "$out/obj"
echo "power sim: verilating $top around ${netlists[*]}${hier:+ with the hierarchical blocks of $hier}"
start=$(date +%s)
ticker "still verilating" "$start" &
ticker_job=$!
status=0
timeout --kill-after=60 "$build_limit" verilator "${options[@]}" \
    --cc --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --trace-saif --trace-underscore --x-initial unique --x-assign unique \
    --prefix Vbench --top-module "$top" -o bench --Mdir "$out/obj" -j "$threads" \
    --output-split 20000 --output-split-cfuncs "${SPLIT_CFUNCS:-1000}" -CFLAGS "-include $src/tb/power/power_print.h" \
    "$src/tb/power/power_main.cpp" rtl/afwd_pkg.sv $extra "$traced_models" "${copied[@]}" "${bench[@]:1}" \
    > "$out/build.log" 2>&1 || status=$?
kill "$ticker_job" 2>/dev/null || true
ticker_job=
check_step $status verilation "$build_limit"
echo "power sim: verilated in $(( $(date +%s) - start )) s"

# compile
left=$(( build_limit - ($(date +%s) - start) ))
(( left > 0 )) || check_step 124 build "$build_limit"
ticker "still compiling" "$start" &
ticker_job=$!
status=0
timeout --kill-after=60 "$left" make -C "$out/obj" -f Vbench.mk -j "$threads" \
    OPT_FAST=-O1 OPT_GLOBAL=-O1 VK_PCH_I_FAST= VK_PCH_I_SLOW= >> "$out/build.log" 2>&1 || status=$?
kill "$ticker_job" 2>/dev/null || true
ticker_job=
check_step $status build "$build_limit"
echo "power sim: built in $(( $(date +%s) - start )) s"

# one window
# A window opens at the given occurrence of its start text in the bench's output and closes at that of its end
# text. STOP_AFTER_WINDOW=1 ends the run there, which saves the rest of a long run at the top.
run_window() {
    local name=$1 args=$2 from=$3 from_count=$4 to=$5 to_count=$6
    local log="$out/$name.log"
    local began status=0
    began=$(date +%s)
    # shellcheck disable=SC2086
    timeout --kill-after=60 "$run_limit" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $args \
        "+power_saif=$out/$name.saif" "+power_from=$from" "+power_from_count=$from_count" "+power_to=$to" \
        "+power_to_count=$to_count" "+power_stop=${STOP_AFTER_WINDOW:-0}" > "$log" 2>&1 || status=$?
    echo "power sim: $name run took $(( $(date +%s) - began )) s" | tee -a "$log"
    [[ $status != 124 && $status != 137 ]] || echo "power sim: $name run stopped after the limit of $run_limit s"
    return $status
}

# both windows side by side
# Each window takes its plusargs (FULL_ARGS, IDLE_ARGS) and its marks (*_FROM, *_TO, *_FROM_COUNT, *_TO_COUNT).
rm -f "$out"/full.saif "$out"/idle.saif
run_window full "${FULL_ARGS:?}" "${FULL_FROM:?}" "${FULL_FROM_COUNT:-1}" "${FULL_TO:?}" "${FULL_TO_COUNT:-1}" &
full_job=$!
run_window idle "${IDLE_ARGS:?}" "${IDLE_FROM:?}" "${IDLE_FROM_COUNT:-1}" "${IDLE_TO:?}" "${IDLE_TO_COUNT:-1}" &
idle_job=$!
ticker "windows still running" "$(date +%s)" &
ticker_job=$!
failed=0
wait $full_job || failed=1
wait $idle_job || failed=1
kill "$ticker_job" 2>/dev/null || true
ticker_job=

# judge the runs
for name in full idle; do
    log="$out/$name.log"
    grep -h 'POWER window' "$log" | sed "s/^/power sim: $name: /"
    if grep -q -E 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
        grep -m5 -E 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"
        echo "power sim: $name run failed at gate level"
        failed=1
    elif ! grep -q 'POWER window closed' "$log" || [[ ! -s $out/$name.saif ]]; then
        tail -5 "$log"
        echo "power sim: $name run wrote no complete window"
        failed=1
    elif [[ ${STOP_AFTER_WINDOW:-0} != 1 ]] && ! grep -qx 'BENCH PASS' "$log"; then
        tail -5 "$log"
        echo "power sim: $name run did not end with BENCH PASS"
        failed=1
    fi
done
[[ $failed == 0 ]] || exit 1

# drop the blocks' root scopes
# Each hierarchical block writes a scope named $libroot that holds only package variables of the testbench, and the
# SAIF reader refuses the name. The scopes are taken out, and the design's nets stay where they were.
for name in full idle; do
    awk '
        skip == "" && /^ *\(INSTANCE \$libroot$/ { match($0, /^ */); skip = substr($0, 1, RLENGTH) ")"; dropped++; next }
        skip != "" { if ($0 == skip) skip = ""; next }
        { print }
        END { print "power sim: " dropped + 0 " block root scopes dropped" > "/dev/stderr" }
    ' "$out/$name.saif" > "$out/$name.saif.new" && mv "$out/$name.saif.new" "$out/$name.saif"
done
echo "power sim: windows written to $out/full.saif and $out/idle.saif"
