#!/usr/bin/env bash
# four-state reset check of the RTL in Icarus: scripts/four_state.sh [RTL_DIR] [OUT_DIR] [PERIOD_NS]
# PERIOD_NS is the level's clk_core period (scripts/own_checks.sh reads it from the constraints). Without it the bench
# keeps the base's, which the speed grade (REVISION=125) refuses.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl="${1:-rtl}"
out="${2:-build/checks/four_state}"
period="${3:-}"
seconds="${FOUR_STATE_SECONDS:-600}"

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

# tools and files
for tool in iverilog vvp timeout; do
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
bench=tests/fourstate/coho_acq_fourstate_tb.v
sources=("$bench" "$rtl"/*.v "${models[@]}")
for file in "${sources[@]}" "$cells/sg13g2_stdcell.v"; do
  test -f "$file" || fail "missing $file"
done
plusargs=()
if [ -n "$period" ]; then
  [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "clk_core period '$period' is not a number of nanoseconds"
  plusargs=("+period_ns=$period")
elif [ "${REVISION:-base}" = 125 ]; then
  fail "no clk_core period given for REVISION 125"
fi

# compile
# The bench goes first so that its timescale also covers the RTL, which has none. The cell library is read
# with -l, so only the clock gate is taken from it.
mkdir -p "$out"
iverilog -g2012 -DFUNCTIONAL -Wall -Wno-timescale -Wno-implicit-dimensions -s coho_acq_fourstate_tb \
  -o "$out/four_state.vvp" "${sources[@]}" -l "$cells/sg13g2_stdcell.v" > "$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; fail "compile failed, log $out/compile.log"; }

# simulate
start=$(date +%s)
timeout "$seconds" vvp -n "$out/four_state.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
test $status -ne 124 || fail "time-out after $seconds s"
test $status -eq 0 || fail "vvp exited with $status"
! grep -qiE "error|FAIL" "$out/sim.log" || fail "errors in $out/sim.log"
grep -q "^PASS four_state" "$out/sim.log" || fail "no PASS line in $out/sim.log"
echo "four_state: $(( $(date +%s) - start )) s"
