#!/usr/bin/env bash
# usage: run.sh OUT_DIR TOP CHAIN_REPORT BLOCK_CHAIN_REPORT|- CELL_MODELS NETLIST...
set -euo pipefail

out=$1
top=$2
chains=$3
block_chains=$4
cell_models=$5
shift 5
netlists=("$@")
here=$(dirname "$0")
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# bench ports and chain lengths
block_options=()
if [ "$block_chains" != - ]; then
    block_options=(--block-chains "$block_chains" --block-count 4)
fi
python3 "$here/make_bench.py" --netlist "${netlists[0]}" --top "$top" --chains "$chains" \
    "${block_options[@]}" --out "$out/scan_dut.svh"

# build
verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -DFUNCTIONAL \
    --top-module scan_shift_tb -I"$out" --Mdir "$out/obj" -o scan_shift \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$cell_models" "$here/sg13g2_slgcp_1.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "${netlists[@]}" "$here/scan_shift_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# shift with the resets inactive, then asserted at the pins, each from random flop contents
status=0
for run in resets_inactive resets_asserted; do
    seed=1
    options=()
    if [ $run = resets_asserted ]; then
        seed=2
        options=(+resets_asserted)
    fi
    "$out/obj/scan_shift" +verilator+seed+$seed +verilator+rand+reset+2 "${options[@]}" > "$out/$run.log" 2>&1 || true
    if ! grep -q '^SCAN SHIFT PASS' "$out/$run.log" || grep -q 'FAIL' "$out/$run.log"; then
        status=1
    fi
    grep -E '^(chain .* FAIL|SCAN SHIFT)' "$out/$run.log" || echo "$run: no result line, see $out/$run.log"
done
exit $status
