#!/usr/bin/env bash
# make signoff: every level from its committed sources to GDS and hand-off views, then the
# signoff command at each level and the project's own checks on the final databases.
#
# Order, which brought the run to 109 minutes on 15 cores (commit c81d645, partition pass 17 and
# top pass 16): the partition to its routed views; then, side by side, the partition's GDS and
# signoff run, and the top's build on the partition's views; then the top's GDS and signoff run
# beside the own checks, which read only the final databases, netlists and extracted parasitics.
set -u
cd "$(dirname "$0")/.."

# the top's outline, with its build folder and sign-off configuration named as make names them
export OUTLINE=${OUTLINE:-tall}
case $OUTLINE in
    tall) suffix= ;;
    compact) suffix=_compact ;;
    *)
        echo "signoff: OUTLINE=$OUTLINE: the top's outline is tall or compact"
        exit 1
        ;;
esac
top_out=build/ledge_rip$suffix
top_config=signoff/ledge_rip$suffix.toml

out=build/signoff_steps$suffix
mkdir -p "$out"
: >"$out/results"

# one step: its log in $out, its verdict as a line in $out/results
step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "signoff: $name started $(date -u +%H:%M:%S)"
    "$@" >"$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "signoff: $name passed in $((SECONDS - start)) s"
        echo "pass $name" >>"$out/results"
    else
        echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -n 20 "$out/$name.log"
        echo "fail $name" >>"$out/results"
    fi
    grep -h '^SIGNOFF ' "$out/$name.log" | tail -1
    return "$status"
}

final="BAND_ODB=build/ledge_band/final.odb RIP_ODB=$top_out/final.odb"
spef="BAND_SPEF=build/ledge_band/views/ledge_band_@corner@.spef RIP_SPEF=$top_out/views/ledge_rip_@corner@.spef"

# the partition to its routed database and timing views, which is all that the top's build reads
step band-views make LEVEL=ledge_band final_views

# the partition's GDS and signoff run beside the top's build
(
    step band-gds make LEVEL=ledge_band finish layout_image &&
        step band-signoff signoff run signoff/ledge_band.toml -j 6 --record
) &
band=$!
step rip-views make LEVEL=ledge_rip final_views
wait $band

# targets that signoff does not measure; scan shift, memory BIST through the TAP, four-state reset
# and flat timing on the final netlists and extracted parasitics; each own check seen failing on
# its bad input. These run beside the top's GDS and signoff run.
(
    step band-targets make LEVEL=ledge_band check-final
    step rip-targets make LEVEL=ledge_rip check-final
    step scan-shift make $final scan-shift
    step bist-final make $final bist-final
    step xcheck make xcheck
    step flat-timing make $final $spef flat-timing
    step checks-fail make $final checks-fail
    step floorplan-check-fails make LEVEL=ledge_band floorplan-check-fails
    step ir-sum-fails make ir-sum-fails
    step handoff-fails make handoff-fails
    step bist-final-fails make $final bist-final-fails
    step antenna-strict-fails make antenna-strict-fails
) &
checks=$!
step rip-gds make LEVEL=ledge_rip finish layout_image
# the kit's antenna deck in its strict form on the top's GDS, which holds the partitions (45 minutes)
step antenna-strict make LEVEL=ledge_rip antenna-strict &
antenna=$!
step rip-signoff signoff run "$top_config" -j 8 --record
wait $antenna
wait $checks

# the two levels' IR drops added against the specification's limit, and the hand-off views
step ir-sum make ir-sum
step handoff make handoff

passed=$(grep -c '^pass ' "$out/results")
failed=$(grep -c '^fail ' "$out/results")
echo "signoff: failed steps: $(grep '^fail ' "$out/results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
# a step that never ran (its level's build failed) counts as a failure too
expected=21
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "signoff: $((passed + failed)) of $expected steps ran"
    exit 1
fi
[ "$failed" -eq 0 ]
