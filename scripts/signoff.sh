#!/usr/bin/env bash
# make signoff: every level from its committed sources to GDS and hand-off views, then the
# signoff command at each level and the project's own checks on the final databases
set -u
cd "$(dirname "$0")/.."

out=build/signoff_steps
mkdir -p "$out"
passed=0
failed=0
failures=""

count() {
    local name="$1" status="$2" start="$3"
    local log="$out/$name.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 20 "$log"
    fi
    grep -h '^SIGNOFF ' "$log" | tail -1
}

step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "signoff: $name"
    "$@" >"$out/$name.log" 2>&1
    count "$name" $? "$start"
}

# the partition, then its signoff run beside the top's build on the partition's routed views
step band-build make LEVEL=ledge_band finish final_views layout_image
echo "signoff: band-signoff, beside rip-build"
band_start=$SECONDS
signoff run signoff/ledge_band.toml -j 6 --record >"$out/band-signoff.log" 2>&1 &
band_signoff=$!
step rip-build make LEVEL=ledge_rip finish final_views layout_image
wait $band_signoff
count band-signoff $? "$band_start"
step rip-signoff signoff run signoff/ledge_rip.toml -j 8 --record

# targets that signoff does not measure, on the routed databases
step band-targets make LEVEL=ledge_band check-final
step rip-targets make LEVEL=ledge_rip check-final

# scan shift, memory BIST through the TAP, four-state reset and flat timing on the final netlists
# and extracted parasitics
final="BAND_ODB=build/ledge_band/final.odb RIP_ODB=build/ledge_rip/final.odb"
spef="BAND_SPEF=build/ledge_band/views/ledge_band_@corner@.spef RIP_SPEF=build/ledge_rip/views/ledge_rip_@corner@.spef"
step scan-shift make $final scan-shift
step bist-final make $final bist-final
step xcheck make xcheck
step flat-timing make $final $spef flat-timing

# the two levels' IR drops added against the specification's limit, and the hand-off views
step ir-sum make ir-sum
step handoff make handoff

# each own check seen failing on its bad input
step checks-fail make $final checks-fail
step floorplan-check-fails make LEVEL=ledge_band floorplan-check-fails
step ir-sum-fails make ir-sum-fails
step handoff-fails make handoff-fails
step bist-final-fails make $final bist-final-fails

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
