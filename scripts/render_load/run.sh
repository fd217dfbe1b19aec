#!/usr/bin/env bash
# usage: run.sh OUT_DIR [RASTERIZERS...], by default 1 2 3
set -euo pipefail

out=$1
shift
counts=("$@")
if [ ${#counts[@]} -eq 0 ]; then
    counts=(1 2 3)
fi
here=$(dirname "$0")
threads=${RENDER_LOAD_THREADS:-4}
seed=${RENDER_LOAD_SEED:-1}
build_seconds=${RENDER_LOAD_BUILD_SECONDS:-1800}
run_seconds=${RENDER_LOAD_RUN_SECONDS:-600}
budget=4096

fail() {
    echo "render_load FAIL: $*"
    exit 1
}

# tools, models and sources
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
test "$threads" -ge 1 -a "$threads" -le 4 || fail "RENDER_LOAD_THREADS is $threads, use 1 to 4"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$here/../scan_shift/sg13g2_slgcp_1.v")
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/ledge_band.json"))["files"]))')
test ${#sources[@]} -gt 0 || fail "no partition sources in designs/ledge_band.json"
for file in "${models[@]}" "${sources[@]}" "$here/render_load_tb.sv"; do
    test -s "$file" || fail "no file $file"
done
for count in "${counts[@]}"; do
    [[ $count =~ ^[0-9]+$ ]] || fail "rasterizer count '$count' is not a number"
done
mkdir -p "$out"
: > "$out/summary.txt"

for count in "${counts[@]}"; do
    dir=$out/rasterizers_$count
    rm -rf "$dir"
    mkdir -p "$dir"

    # build. Warnings stay non-fatal, and -Werror-USERFATAL keeps the bench's range check from passing as one.
    timeout "$build_seconds" verilator --binary -j "$threads" --timing --assert --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL --x-initial unique --x-assign unique -DFUNCTIONAL \
        --top-module render_load_tb -GRASTERIZERS="$count" --Mdir "$dir/obj" -o render_load \
        "${models[@]}" "${sources[@]}" "$here/render_load_tb.sv" > "$dir/build.log" 2>&1 \
        || { tail -20 "$dir/build.log"; fail "build with $count rasterizers failed or took over $build_seconds s"; }

    # run from a random start state
    status=0
    timeout "$run_seconds" "$dir/obj/render_load" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
        > "$dir/run.log" 2>&1 || status=$?
    grep -E '^(render_load|RENDER LOAD|tile |cycle )' "$dir/run.log" | sed "s/^/  /" || true
    test $status -ne 124 || fail "run with $count rasterizers timed out after $run_seconds s"
    test $status -eq 0 || fail "run with $count rasterizers exited with $status, see $dir/run.log"
    if grep -qE 'RENDER LOAD FAIL|%Error|Assertion failed' "$dir/run.log"; then
        fail "run with $count rasterizers, see $dir/run.log"
    fi
    grep -q '^RENDER LOAD DONE' "$dir/run.log" || fail "no end line in $dir/run.log"

    # tiles rendered after a swap
    pattern='^render_load tile [0-9]+ rasterizers ([0-9]+) spans ([0-9]+) words [0-9]+ writes [0-9]+ cycles ([0-9]+)$'
    cycles=()
    spans=
    while read -r line; do
        [[ $line =~ $pattern ]] || fail "cannot parse '$line'"
        test "${BASH_REMATCH[1]}" -eq "$count" || fail "tile built with ${BASH_REMATCH[1]} rasterizers, not $count"
        test "${BASH_REMATCH[2]}" -eq $((750 * count)) || fail "tile of ${BASH_REMATCH[2]} spans, not $((750 * count))"
        spans=${BASH_REMATCH[2]}
        cycles+=("${BASH_REMATCH[3]}")
    done < <(grep -E '^render_load tile [0-9]+ rasterizers' "$dir/run.log")
    test ${#cycles[@]} -ge 2 || fail "${#cycles[@]} tiles measured after a swap, at least 2 expected"
    echo "render_load rasterizers $count spans $spans cycles ${cycles[*]} budget $budget" | tee -a "$out/summary.txt"
done
