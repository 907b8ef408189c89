#!/bin/sh
# top-level bench with the work-bank span check: ./run.sh [plusargs of one bench run], default +test=fit
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/rtl_schedule}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
test -d "$sram" || { echo "FAIL: no SRAM models in $sram"; exit 1; }
mkdir -p "$build"

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module coho_acq_schedule_tb -Mdir "$build/obj" -o bench -j 3 \
    "$here/coho_acq_schedule_tb.sv" "$root/tb/coho_acq_tb.sv" "$root/tests/unit/transform/gate_cell.v" \
    $(ls "$root"/rtl/*.v) \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; echo "FAIL: build"; exit 1; }

test $# -gt 0 || set -- +test=fit
log="$build/run.log"
"$build/obj/bench" "$@" +period_ns=8.47 > "$log" 2>&1 || true
grep -E "^(BENCH|bank span)|Error" "$log" | head -20
grep -v "^- " "$log" | tail -1 | grep -q "^BENCH PASS" || { echo "FAIL: last line is not BENCH PASS"; exit 1; }
! grep -qE "BENCH FAIL|%Error" "$log"
