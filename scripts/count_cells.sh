#!/usr/bin/env bash
# per-module cell count at a given lane count: scripts/count_cells.sh LANES [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

lanes="${1:?lane count}"
out="${2:-build/count}"
mkdir -p "$out"
lib="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
script="$out/count_l$lanes.ys"

{
  echo "read_verilog -sv $(ls rtl/*.v | tr '\n' ' ')"
  echo "read_liberty -lib $lib"
  for macro in 1P_512x32 2P_256x32 1P_512x64 1P_64x64 1P_256x64; do
    echo "read_liberty -lib $sram/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib"
  done
  echo "hierarchy -top coho_acq -chparam LANES $lanes"
  echo "synth -top coho_acq"
  echo "dfflibmap -liberty $lib"
  echo "abc -liberty $lib"
  echo "opt_clean"
  echo "stat -liberty $lib"
} > "$script"

TMPDIR=/tmp yosys -q -l "$out/count_l$lanes.log" "$script" > /dev/null
total=$(sed -n "/=== design hierarchy ===/,\$p" "$out/count_l$lanes.log" | awk '$NF == "cells" {n = $1} END {print n}')
test -n "$total" || { echo "count_cells: no total in $out/count_l$lanes.log"; exit 1; }
echo "LANES=$lanes cells $total"
