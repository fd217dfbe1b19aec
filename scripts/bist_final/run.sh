#!/usr/bin/env bash
# usage: run.sh OUT_DIR macros|bench CELL_MODELS NETLIST...
set -euo pipefail

out=$1
run=$2
cell_models=$3
shift 3
netlists=("$@")
here=$(dirname "$0")
threads=${BIST_THREADS:-3}
build_seconds=${BIST_BUILD_SECONDS:-3600}
run_seconds=${BIST_RUN_SECONDS:-3600}
mkdir -p "$out"

fail() {
    echo "BIST FINAL FAIL: $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
for file in "$cell_models" "${netlists[@]}"; do
    test -s "$file" || fail "no file $file"
done

# macro models as the top's sign-off configuration and the files that it includes name them
config=${BIST_CONFIG:-signoff/ledge_rip.toml}
mapfile -t macro_models < <(python3 - "$config" <<'EOF'
import os
import sys
import tomllib


def macros(path):
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        yield from macros(other)
    yield from config.get("macro", [])


models = []
for macro in macros(sys.argv[1]):
    for path in macro.get("model", []):
        path = path.replace("$PDK_ROOT", os.environ["PDK_ROOT"])
        if path not in models:
            models.append(path)
print("\n".join(models))
EOF
)
test ${#macro_models[@]} -gt 0 || fail "no macro model in $config"

# the top and the four partitions as routed, with the bench's stuck-bit models
case $run in
    macros)
        top=bist_final_tb
        bench=(tb/ledge_tb_pkg.sv "${macro_models[@]}" tb/jtag_master.sv "$here/bist_final_tb.sv")
        plusargs=(+period_ns=8.333)
        verdict='^BIST FINAL PASS'
        ;;
    bench)
        top=ledge_rip_tb
        bench=(tb/ledge_tb_pkg.sv "${macro_models[@]}" tb/axis_source.sv tb/ahb_master.sv tb/jtag_master.sv
            tb/print_checker.sv tb/ledge_rip_tb.sv)
        plusargs=(+test=mbist +period_ns=8.333)
        verdict='^BENCH PASS'
        ;;
    *)
        fail "unknown run $run"
        ;;
esac

# build
start=$SECONDS
timeout "$build_seconds" verilator --binary -j "$threads" --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -DFUNCTIONAL \
    --top-module "$top" -Itb --Mdir "$out/obj" -o "$top" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "$cell_models" "$here/../scan_shift/sg13g2_slgcp_1.v" "${netlists[@]}" "${bench[@]}" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build of $top failed or timed out after $build_seconds s"; }
echo "build of $top: $((SECONDS - start)) s"

# run from a random start state
start=$SECONDS
status=0
timeout "$run_seconds" "$out/obj/$top" +verilator+seed+1 +verilator+rand+reset+2 "${plusargs[@]}" \
    > "$out/run.log" 2>&1 || status=$?
echo "run of $top: $((SECONDS - start)) s, exit $status"
grep -E '^(memory fault|BIST |memory BIST|bit |no fault|tiles |run |BENCH|%Error)' "$out/run.log" || true
test $status -ne 124 || fail "run timed out after $run_seconds s"
test -s "$out/run.log" || fail "run printed nothing"
test $status -eq 0 || fail "run exited with $status"
if grep -qE 'BENCH FAIL|BIST FINAL FAIL|%Error|Assertion failed' "$out/run.log"; then
    fail "see $out/run.log"
fi
grep -qE "$verdict" "$out/run.log" || fail "no pass line in $out/run.log"

# one stuck bit taken up in each run that plants one
if [ "$run" = macros ]; then
    planted=$(grep -c '^memory fault:' "$out/run.log" || true)
    test "$planted" -eq 19 || fail "$planted stuck bits taken up, not one in each of the 19 macros"
fi
echo "BIST FINAL PASS $run"
