#!/usr/bin/env bash
# scan shift simulation of the stitched netlist: scripts/scan_shift.sh [DATABASE] [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-}"
if [ -z "$database" ]; then
  database=build/flow/final.odb
  test -f "$database" || database=build/flow/place.odb
fi
out="${2:-build/checks/scan}"
seconds="${SCAN_SHIFT_SECONDS:-1200}"

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# tools and files
for tool in openroad python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -1)
[[ "$version" == *"version 13."* ]] || fail "Icarus Verilog 13 is needed, found: $version"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
)
bench=tests/scan/coho_acq_scan_tb.v
for file in "$database" "$bench" "${models[@]}" "$cells/sg13g2_stdcell.v"; do
  test -s "$file" || fail "missing $file"
done
mkdir -p "$out"
start=$(date +%s)

# netlist
# A database path that ends in .v is taken as a netlist as it stands.
if [[ "$database" == *.v ]]; then
  cp "$database" "$out/netlist.v"
else
  cp "$database" "$out/database.odb"
  cmp -s "$database" "$out/database.odb" || fail "$database changed while it was copied"
  SCAN_DB="$out/database.odb" SCAN_NETLIST="$out/netlist.v" timeout "$seconds" \
    openroad -no_init -exit -threads 1 scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; fail "no netlist from $database"; }
fi
test -s "$out/netlist.v" || fail "empty netlist"

# chains
python3 scripts/scan_chains.py "$out/netlist.v" "$out/chains.vh" 8 || fail "chains cannot be traced"

# cell models
# In Icarus the kit's zero-delay flops race their own clock tree: a flop behind more buffers samples its
# neighbour's new Q and a bit is lost. Each flop and latch output therefore gets 0.1 ns in a run-time copy.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell_delayed.v")
test "$delayed" -gt 0 || fail "no flop output found in $cells/sg13g2_stdcell.v"

# compile and shift
timeout "$seconds" iverilog -g2012 -DFUNCTIONAL -Wno-timescale -I "$out" -s coho_acq_scan_tb -o "$out/scan.vvp" \
  "$bench" "$out/netlist.v" "${models[@]}" -l "$out/sg13g2_stdcell_delayed.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "compile failed, log $out/compile.log"; }
timeout "$seconds" vvp -n "$out/scan.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
test $status -ne 124 || fail "time-out after $seconds s"
test $status -eq 0 || fail "vvp exited with $status"
! grep -qiE "error|FAIL" "$out/sim.log" || fail "errors in $out/sim.log"
grep -q "^PASS scan_shift" "$out/sim.log" || fail "no PASS line in $out/sim.log"
echo "scan_shift: $database, $(( $(date +%s) - start )) s"
