#!/usr/bin/env bash
# usage: run.sh OUT_DIR [RTL_FILE...], where each RTL_FILE replaces the design file of its name
set -euo pipefail

out=$1
shift
here=$(dirname "$0")
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$out"
mkdir -p "$out"

# design files, with any replacements
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file=$replacement
        fi
    done
    files+=("$file")
done
printf '%s\n' "${files[@]}" > "$out/files.txt"

# the SRAM wrappers' assertions use $past, which Icarus lacks
iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$out/xcheck.vvp" -s xcheck_tb \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" \
    $(cat "$out/files.txt") "$here/xcheck_tb.sv" > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | tail -20; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep -E '^(samples|XCHECK)' "$out/run.log" || { tail -5 "$out/run.log"; exit 1; }
grep -q '^XCHECK PASS' "$out/run.log" && ! grep -q 'XCHECK FAIL' "$out/run.log"
