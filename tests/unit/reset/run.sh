#!/bin/sh
# reset bench: ./run.sh [rtl folder] [plusargs of one run], default the checkout's rtl/ and every test
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
if [ $# -gt 0 ] && [ -d "$1" ]; then
    rtl=$(cd "$1" && pwd)
    shift
fi
build=${BUILD:-$root/build/rtl_reset}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
test -d "$sram" || { echo "FAIL: no SRAM models in $sram"; exit 1; }
mkdir -p "$build"

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DBRIDGE_PROBES -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module coho_acq_reset_tb -Mdir "$build/obj" -o bench -j 3 \
    "$here/coho_acq_reset_tb.sv" "$root/tests/unit/transform/gate_cell.v" $(ls "$rtl"/*.v) \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; echo "FAIL: build"; exit 1; }

status=0
if [ $# -gt 0 ]; then
    set -- "$*"
else
    set -- "+test=release_order" "+test=memory_pins" "+test=engine_pins" "+test=fifo_full" "+test=held_command" \
        "+test=mixed_clear" "+test=first_command"
fi
for run in "$@"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
    log="$build/$name.log"
    # shellcheck disable=SC2086
    "$build/obj/bench" $run +period_ns=8.47 > "$log" 2>&1 || true
    echo "== $run"
    grep -E "^(BENCH|pin check)|Error|\] [0-9]+ (resets|searches)|rose|half_q|reference" "$log" | head -40
    if grep -v "^- " "$log" | tail -1 | grep -q "^BENCH PASS" && ! grep -qE "BENCH FAIL|%Error" "$log"; then
        :
    else
        echo "FAIL: $run, last line is not BENCH PASS"
        status=1
    fi
done
exit $status
