#!/bin/sh
# fit-chain unit test: wipe, CORDIC and slope fit against the specification's arithmetic
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/rtl_front/fit"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"

python3 "$here/fit_reference.py" "$build/vectors" --seed "${SEED:-1}"

cases=$(cat "$build/vectors/count.txt")
iverilog -g2012 -DFUNCTIONAL -Ptb_fit.MAX_CASES="$cases" -o "$build/tb_fit.vvp" -s tb_fit \
    "$here/tb_fit.v" \
    "$root/rtl/coho_wipe.v" "$root/rtl/coho_carry_save.v" "$root/rtl/coho_cordic.v" "$root/rtl/coho_slope_fit.v" "$root/rtl/coho_sram_1p.v" \
    "$root/rtl/coho_clock_gate.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

vvp -n "$build/tb_fit.vvp" +vectors="$build/vectors" | tee "$build/tb_fit.log"
grep -q '^PASS' "$build/tb_fit.log"
! grep -q 'FAIL' "$build/tb_fit.log"
