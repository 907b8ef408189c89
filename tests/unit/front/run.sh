#!/bin/sh
# front-end unit test: receiver, sample FIFO and capture on asynchronous clocks, with resets in mid capture
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/rtl_front/front"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"

# second run: synchronizers that settle either way, one edge apart
for sync in "$root/rtl/coho_sync.v" "$here/coho_sync_random.v"; do
    name=$(basename "$sync" .v)
    iverilog -g2012 -DFUNCTIONAL -o "$build/tb_front_$name.vvp" -s tb_front \
        "$here/tb_front.v" \
        "$root/rtl/coho_fe_rx.v" "$root/rtl/coho_sample_fifo.v" "$root/rtl/coho_capture.v" \
        "$root/rtl/coho_clock_gate.v" "$sync" "$root/rtl/coho_reset_sync.v" "$root/rtl/coho_sram_1p.v" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        2> "$build/compile.log" || { cat "$build/compile.log"; exit 1; }
    log="$build/tb_front_$name.log"
    vvp -n "$build/tb_front_$name.vvp" +seed="${SEED:-7}" > "$log"
    cat "$log"
    grep -q '^PASS' "$log"
    ! grep -q 'FAIL' "$log"
done
