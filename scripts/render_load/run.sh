#!/usr/bin/env bash
# usage: run.sh OUT_DIR [RASTERIZERS...], by default 1 2 3
# RENDER_LOAD_RUNS=N runs the bench N times a count, at seeds RENDER_LOAD_SEED to RENDER_LOAD_SEED+N-1,
# and gives the range of the tiles measured after a swap; by default it runs once and lists them.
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
runs=${RENDER_LOAD_RUNS:-1}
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
[[ $seed =~ ^[0-9]+$ ]] || fail "RENDER_LOAD_SEED '$seed' is not a number"
[[ $runs =~ ^[0-9]+$ ]] && test "$runs" -ge 1 || fail "RENDER_LOAD_RUNS '$runs' is not a number of 1 or more"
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

    # One run from a random start state: its log in $dir/run_SEED.log, its tiles after a swap, as
    # "SEED CYCLES CYCLES...", on the output. Any fault, missing line or unparsed tile line fails it.
    run_one() {
        local run_seed=$1 log=$dir/run_$1.log status=0 line cycles=()
        timeout "$run_seconds" "$dir/obj/render_load" +seed="$run_seed" +verilator+seed+"$run_seed" \
            +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
        test $status -ne 124 || { echo "FAIL run with $count rasterizers at seed $run_seed timed out after $run_seconds s"; return 1; }
        test $status -eq 0 || { echo "FAIL run with $count rasterizers at seed $run_seed exited with $status, see $log"; return 1; }
        if grep -qE 'RENDER LOAD FAIL|%Error|Assertion failed' "$log"; then
            echo "FAIL run with $count rasterizers at seed $run_seed, see $log"; return 1
        fi
        grep -q '^RENDER LOAD DONE' "$log" || { echo "FAIL no end line in $log"; return 1; }
        local pattern='^render_load tile [0-9]+ rasterizers ([0-9]+) spans ([0-9]+) words [0-9]+ writes [0-9]+ cycles ([0-9]+)$'
        while read -r line; do
            [[ $line =~ $pattern ]] || { echo "FAIL cannot parse '$line' in $log"; return 1; }
            test "${BASH_REMATCH[1]}" -eq "$count" || { echo "FAIL tile built with ${BASH_REMATCH[1]} rasterizers, not $count, in $log"; return 1; }
            test "${BASH_REMATCH[2]}" -eq $((750 * count)) || { echo "FAIL tile of ${BASH_REMATCH[2]} spans, not $((750 * count)), in $log"; return 1; }
            cycles+=("${BASH_REMATCH[3]}")
        done < <(grep -E '^render_load tile [0-9]+ rasterizers' "$log")
        test ${#cycles[@]} -ge 2 || { echo "FAIL ${#cycles[@]} tiles measured after a swap in $log, at least 2 expected"; return 1; }
        echo "$run_seed ${cycles[*]}"
    }

    if [ "$runs" -eq 1 ]; then
        result=$(run_one "$seed") || fail "${result#FAIL }"
        grep -E '^(render_load|RENDER LOAD|tile |cycle )' "$dir/run_$seed.log" | sed "s/^/  /" || true
        read -r _ cycles <<< "$result"
        echo "render_load rasterizers $count spans $((750 * count)) cycles $cycles budget $budget" | tee -a "$out/summary.txt"
        continue
    fi

    # many runs, split over the threads; each share stops at its first fault
    pids=()
    for ((share = 0; share < threads; share++)); do
        (
            for ((run_seed = seed + share; run_seed < seed + runs; run_seed += threads)); do
                run_one "$run_seed" || exit 1
                rm -f "$dir/run_$run_seed.log"
            done
        ) > "$dir/share_$share.txt" &
        pids+=($!)
    done
    status=0
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    if [ $status -ne 0 ]; then
        grep -h '^FAIL' "$dir"/share_*.txt | head -5
        fail "runs with $count rasterizers failed"
    fi
    sort -n "$dir"/share_*.txt > "$dir/tiles.txt"
    test "$(wc -l < "$dir/tiles.txt")" -eq "$runs" || fail "$(wc -l < "$dir/tiles.txt") of $runs runs with $count rasterizers reported"
    # each run's worse tile, then all tiles: fewest and most cycles, and runs whose worse tile misses the sweep
    awk -v count="$count" -v spans=$((750 * count)) -v runs="$runs" -v first="$seed" -v budget=$budget '
        NF < 3 { print "render_load FAIL: short line " $0; bad = 1; exit }
        {
            worse = 0
            for (i = 2; i <= NF; i++) {
                if ($i !~ /^[0-9]+$/) { print "render_load FAIL: unparsed " $0; bad = 1; exit }
                tiles++
                if (!tmin || $i < tmin) tmin = $i
                if ($i > tmax) tmax = $i
                if ($i > worse) worse = $i
            }
            if (!wmin || worse < wmin) wmin = worse
            if (worse > wmax) wmax = worse
            if (worse > budget) over++
        }
        END {
            if (bad) exit 1
            printf "render_load rasterizers %d spans %d runs %d seeds %d to %d tiles %d cycles %d to %d worse tile %d to %d runs over budget %d budget %d\n",
                count, spans, runs, first, first + runs - 1, tiles, tmin, tmax, wmin, wmax, over + 0, budget
        }' "$dir/tiles.txt" | tee -a "$out/summary.txt"
    grep -q "^render_load rasterizers $count .* runs $runs " "$out/summary.txt" || fail "no range for $count rasterizers"
done
