#!/usr/bin/env bash
# ci steps: each step runs, its verdict is counted, and the summary line closes the run
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 30 "$log"
    fi
}

# a signoff verdict other than PASS, PARTIAL or OPEN fails the step
signoff_step() {
    local log_verdict
    signoff run "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
}

step model-selftest python3 -m unittest discover -s model -p 'test_*.py'
step band-function signoff_step signoff/ledge_band.toml --only lock,design,bench -j 8 --out "$out/signoff_band_function"
step rip-function signoff_step signoff/ledge_rip.toml --only lock,design,bench -j 8 --out "$out/signoff_rip_function"
step band-place make ci-flow
step band-early signoff_step signoff/ledge_band.toml --early build/ledge_band/3_place.odb -j 8 --out "$out/signoff_band_early"
step rip-early signoff_step signoff/ledge_rip.toml --early build/ledge_rip/synth.v -j 8 --out "$out/signoff_rip_early"
step floorplan-check make check-floorplan
step floorplan-check-bad make check-floorplan-bad

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
