#!/bin/sh
# unit testbench of the transform engine: ./run.sh [LANES]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lanes=${1:-2}
build=$root/build/rtl_xform/bench_l$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
test -d "$sram" || { echo "FAIL: no SRAM models in $sram"; exit 1; }
mkdir -p "$build"

verilator --binary --timing --assert -DFUNCTIONAL -GLANES=$lanes -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module tb_transform -Mdir "$build/obj" -o tb \
    "$here/tb_transform.sv" "$here/gate_cell.v" \
    "$rtl/coho_fft_ctrl.v" "$rtl/coho_lane.v" "$rtl/coho_cmul.v" "$rtl/coho_bank_xbar.v" \
    "$rtl/coho_lag_product.v" "$rtl/coho_magnitude.v" \
    "$rtl/coho_sram_1p.v" "$rtl/coho_sram_2p_256x32.v" "$rtl/coho_clock_gate.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; echo "FAIL: build"; exit 1; }

iverilog -g2012 -o "$build/tb_lane" "$here/tb_lane.sv" "$rtl/coho_lane.v" "$rtl/coho_cmul.v" \
    > "$build/iverilog_lane.log" 2>&1 || { cat "$build/iverilog_lane.log"; echo "FAIL: build"; exit 1; }

status=0
export PYTHONDONTWRITEBYTECODE=1
vvp -n "$build/tb_lane" > "$build/lane.log" 2>&1 || true
grep -E "^(ERROR|PASS|FAIL)" "$build/lane.log" | head -10
grep -q "^PASS" "$build/lane.log" || status=1
python3 "$here/compare_model.py" || status=1
for case in random extremes matched tie search_strong saturate lag4; do
    source=$case
    test -d "$root/tests/cases/$case" && source="$root/tests/cases/$case"
    python3 "$here/xform_ref.py" "$source" "$build/cases/$case" || { status=1; continue; }
    "$build/obj/tb" +case="$build/cases/$case" > "$build/$case.log" 2>&1 || true
    grep -E "^(FIGURE|ERROR|PASS|FAIL|doppler)|Assertion" "$build/$case.log" | head -40
    grep -q "^PASS" "$build/$case.log" || status=1
done
test $status -eq 0 && echo "ALL PASS (LANES=$lanes)" || echo "SOME FAILED (LANES=$lanes)"
exit $status
