#!/usr/bin/env bash
# ci steps: each runs, its verdict is counted, and a summary line closes the run
set -u
cd "$(dirname "$0")/.."

# the top's outline, with its build folder and sign-off configuration named as make names them
export OUTLINE=${OUTLINE:-tall}
case $OUTLINE in
    tall) suffix= ;;
    compact) suffix=_compact ;;
    *)
        echo "ci: OUTLINE=$OUTLINE: the top's outline is tall or compact"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac
top_out=build/ledge_rip$suffix
top_config=signoff/ledge_rip$suffix.toml

out=build/ci$suffix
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

# model, testbench, coverage and mutants at both levels
step model-selftest python3 -m unittest discover -s model -p 'test_*.py'
step band-function signoff run signoff/ledge_band.toml --only lock,design,bench,coverage,mutants -j 14 --out "$out/signoff_band_function"
step rip-function signoff run "$top_config" --only lock,design,bench,coverage,mutants -j 14 --out "$out/signoff_rip_function"
step xcheck make xcheck

# the partition through global placement, with the constraint audit in every mode
step band-flow make ci-flow
step audit-fails make LEVEL=ledge_band audit-fails
step band-place make LEVEL=ledge_band place
step floorplan-check make LEVEL=ledge_band check-floorplan
step floorplan-check-fails make LEVEL=ledge_band floorplan-check-fails
step ir-sum-fails make ir-sum-fails
step tap-currents-fails make tap-currents-fails

# constraints and taps of every level before routing
step band-early signoff run signoff/ledge_band.toml --early build/ledge_band/7_place.odb -j 14 --out "$out/signoff_band_early"
step rip-synth make LEVEL=ledge_rip synth
step rip-early signoff run "$top_config" --early "$top_out/synth.v" -j 14 --out "$out/signoff_rip_early"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
