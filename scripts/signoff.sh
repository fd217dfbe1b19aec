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

step() {
    local name="$1"
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "signoff: $name"
    if "$@" >"$log" 2>&1; then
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

# the partition, then the top on the partition's routed views
step band-build make LEVEL=ledge_band finish final_views layout_image
step band-signoff signoff run signoff/ledge_band.toml -j 8
step rip-build make LEVEL=ledge_rip finish final_views layout_image
step rip-signoff signoff run signoff/ledge_rip.toml -j 8

# targets that signoff does not measure, on the routed databases
step band-targets make LEVEL=ledge_band check-final
step rip-targets make LEVEL=ledge_rip check-final

# scan shift, four-state reset and flat timing on the final netlists and extracted parasitics
final="BAND_ODB=build/ledge_band/final.odb RIP_ODB=build/ledge_rip/final.odb"
spef="BAND_SPEF=build/ledge_band/views/ledge_band_@corner@.spef RIP_SPEF=build/ledge_rip/views/ledge_rip_@corner@.spef"
step scan-shift make $final scan-shift
step xcheck make xcheck
step flat-timing make $final $spef flat-timing

# each own check seen failing on its bad input
step checks-fail make $final checks-fail
step floorplan-check-fails make LEVEL=ledge_band floorplan-check-fails

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
