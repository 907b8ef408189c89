#!/usr/bin/env bash
# reset paths to SRAM synchronous inputs in the RTL: scripts/check_reset_paths.sh [RTL_DIR] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl="${1:-rtl}"
out="${2:-build/reset_paths}"
mkdir -p "$out"
lib="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
script="$out/reset_paths.ys"
test -f "$lib" || { echo "FAIL check_reset_paths: no library $lib"; exit 1; }
ls "$rtl"/*.v > /dev/null || { echo "FAIL check_reset_paths: no RTL in $rtl"; exit 1; }

# functional mode, memories as flip-flops
{
  echo "read_verilog -sv $(ls "$rtl"/*.v | tr '\n' ' ')"
  echo "read_liberty -lib $lib"
  for macro in 1P_512x32 2P_256x32 1P_512x64 1P_64x64 1P_256x64; do
    echo "read_liberty -lib $sram/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib"
  done
  echo "hierarchy -check -top coho_acq"
  echo "proc"
  echo "flatten"
  echo "memory"
  echo "connect -set test_mode 1'b0"
  echo "connect -set scan_en 1'b0"
  echo "opt"
  echo "opt_clean"
  echo "write_json $out/coho_acq.json"
} > "$script"

rm -f "$out/coho_acq.json"
TMPDIR=/tmp yosys -q -l "$out/reset_paths.log" "$script" > /dev/null ||
    { tail -5 "$out/reset_paths.log"; echo "FAIL check_reset_paths: yosys"; exit 1; }
python3 scripts/reset_paths.py "$out/coho_acq.json" coho_acq rst_core_n rst_fe_n rst_reg_n
