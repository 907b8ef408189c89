#!/usr/bin/env bash
# idle and full-load standard-cell power of the final layout: scripts/idle_power.sh [DATABASE] [SPEF] [OUT_DIR]
# A SPEF of "-" takes the placement estimate of the parasitics, which serves only before routing. The workload runs
# at the clk_core period that the constraints give for the level in REVISION (base by default, or 125).
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-build/flow/final.odb}"
spef="${2:-build/flow/final.spef}"
out="${3:-build/checks/idle_power}"
seconds="${IDLE_POWER_SECONDS:-1200}"
limit=0.15

fail() {
  echo "FAIL idle_power: $*"
  exit 1
}

# tools and files
for tool in openroad yosys verilator make awk sha256sum timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(verilator --version 2>&1 | head -1)
[[ "$version" == "Verilator 5."* ]] || fail "Verilator 5 is needed, found: $version"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  tests/power/sg13g2_slgcp_1.v
)
cells="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
bench=(tests/power/coho_acq_power.sv tb/coho_acq_tb.sv)
sdc=constraints/coho_acq.sdc
for file in "$database" "$cells" "$sdc" "${models[@]}" "${bench[@]}" scripts/idle_power_netlist.tcl \
  scripts/idle_power.tcl scripts/core_period.tcl; do
  test -s "$file" || fail "missing $file"
done
if [ "$spef" = "-" ]; then
  parasitics="placement estimate, not valid for sign-off"
else
  test -s "$spef" || fail "missing $spef"
  parasitics="$spef"
fi

# The windows are named by the workload's FIGURE lines: idle from, idle to, busy from, busy to.
windows=(${IDLE_POWER_WINDOWS:-idle_start_ns idle_end_ns busy_start_ns busy_end_ns})
test ${#windows[@]} -eq 4 || fail "IDLE_POWER_WINDOWS needs four names, got: ${windows[*]}"
# IDLE_POWER_PLUSARGS go to every run of the workload ahead of the script's own, so they take precedence.
extra=(${IDLE_POWER_PLUSARGS:-})
mkdir -p "$out"
start=$(date +%s)

# netlist
cp "$database" "$out/database.odb"
cmp -s "$database" "$out/database.odb" || fail "$database changed while it was copied"
POWER_DB="$out/database.odb" POWER_NETLIST="$out/netlist.v" timeout "$seconds" \
  openroad -no_init -exit -threads 1 scripts/idle_power_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; fail "no netlist from $database"; }
test -s "$out/netlist.v" || fail "empty netlist"

# core period of the level
PERIOD_DB="$out/database.odb" timeout "$seconds" openroad -no_init -exit -threads 1 scripts/core_period.tcl \
  > "$out/period.log" 2>&1 || { tail -5 "$out/period.log"; fail "no clk_core period from $sdc"; }
period=$(awk '$1 == "period" && $2 == "clk_core" { print $3 }' "$out/period.log")
[[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no clk_core period in $out/period.log"
echo "idle_power: REVISION ${REVISION:-base}, clk_core period $period ns from $sdc"

# cell models
# Liberty gives no function for the clock gates, so they are skipped here and tests/power models the one used.
timeout "$seconds" yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || { tail -20 "$out/cells.log"; fail "no cell models from $cells"; }
grep -q "^module sg13g2_sdfrbpq_1(" "$out/cells.v" || fail "no flop model in $out/cells.v"
! grep -q "^module sg13g2_slgcp_1(" "$out/cells.v" || fail "$cells now gives the clock gate a function"

# simulation model
# The model is built again only when one of its sources or the simulator changes.
sources=("${bench[@]}" "$out/netlist.v" "$out/cells.v" "${models[@]}")
model="$out/model/coho_acq_power"
{ echo "$version"; sha256sum "${sources[@]}"; } > "$out/model.stamp.new"
if [ -x "$model" ] && cmp -s "$out/model.stamp.new" "$out/model.stamp"; then
  echo "idle_power: simulation model unchanged, not built again"
else
  rm -rf "$out/model" "$out/model.stamp"
  timeout "$seconds" verilator --binary --trace-saif --trace-underscore -j 4 -DFUNCTIONAL --timescale 1ns/1ps \
    -Wno-lint -Wno-style -Wno-ZERODLY --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 500 \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module coho_acq_power -Mdir "$out/model" \
    -o coho_acq_power "${sources[@]}" > "$out/compile.log" 2>&1 \
    || { grep -m 20 -E "%(Error|Warning)" "$out/compile.log"; tail -5 "$out/compile.log"; fail "compile failed, log $out/compile.log"; }
  test -x "$model" || fail "no simulation model after the compile"
  mv "$out/model.stamp.new" "$out/model.stamp"
fi
echo "idle_power: netlist and simulation model ready, $(( $(date +%s) - start )) s"

# workload
timeout "$seconds" "$model" "${extra[@]}" +test=workload +period_ns="$period" > "$out/workload.log" 2>&1
status=$?
test $status -ne 124 || fail "workload time-out after $seconds s"
test $status -eq 0 || fail "workload exited with $status, log $out/workload.log"
! grep -q "BENCH FAIL" "$out/workload.log" || fail "$(grep -m 1 "BENCH FAIL" "$out/workload.log")"
grep -q "^BENCH PASS" "$out/workload.log" || fail "no BENCH PASS in $out/workload.log"

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name && $3 ~ /^[0-9]+$/ { print $3; found = 1 } END { exit !found }' \
    "$out/workload.log"
}
idle_from=$(figure "${windows[0]}") || fail "no FIGURE ${windows[0]} in $out/workload.log"
idle_to=$(figure "${windows[1]}") || fail "no FIGURE ${windows[1]} in $out/workload.log"
busy_from=$(figure "${windows[2]}") || fail "no FIGURE ${windows[2]} in $out/workload.log"
busy_to=$(figure "${windows[3]}") || fail "no FIGURE ${windows[3]} in $out/workload.log"
test "$idle_to" -gt "$idle_from" || fail "empty idle window $idle_from to $idle_to ns"
test "$busy_to" -gt "$busy_from" || fail "empty busy window $busy_from to $busy_to ns"

# activity in each window
# Verilator counts the toggles from the window's start but gives the duration from time zero, so the duration
# is set to the window's length. Net names that the SAIF reader cannot parse are dropped, because activity is
# only taken at instance pins.
record() {
  local window=$1 from=$2 to=$3
  timeout "$seconds" "$model" "${extra[@]}" +test=workload +period_ns="$period" +power_file="$out/$window.raw.saif" \
    +power_start_ns="$from" +power_end_ns="$to" > "$out/${window}_sim.log" 2>&1
  local status=$?
  test $status -ne 124 || { echo "$window window: time-out after $seconds s"; return 1; }
  test $status -eq 0 || { echo "$window window: simulation exited with $status"; return 1; }
  ! grep -q "BENCH FAIL" "$out/${window}_sim.log" || { echo "$window window: $(grep -m 1 "BENCH FAIL" "$out/${window}_sim.log")"; return 1; }
  grep -q "^POWER window closes" "$out/${window}_sim.log" || { echo "$window window: not reached"; return 1; }
  awk -v start_ps=$(( from * 1000 )) -v end_ps=$(( to * 1000 )) '
    BEGIN { id = "^[A-Za-z_][A-Za-z0-9_$.\\[\\]\\\\]*$" }
    /^\(TIMESCALE / && $2 != "1ps)" { print "timescale " $2 " is not 1ps" > "/dev/stderr"; bad = 1; exit 1 }
    /^\(DURATION / {
      duration = $2
      sub(/\)$/, "", duration)
      if (duration + 0 != end_ps) { print "duration " duration " is not the window end " end_ps > "/dev/stderr"; bad = 1; exit 1 }
      print "(DURATION " end_ps - start_ps ")"
      fixed = 1
      next
    }
    /^ *\(INSTANCE / && $2 !~ id { print "instance name not readable: " $2 > "/dev/stderr"; bad = 1; exit 1 }
    /^ *\([^ ]+ \(T0 / {
      net = substr($1, 2)
      if (net !~ id) { next }
    }
    { print }
    END { if (!bad && !fixed) { print "no duration" > "/dev/stderr"; exit 1 } }
  ' "$out/$window.raw.saif" > "$out/$window.saif" || { echo "$window window: activity file not usable"; return 1; }

  # The core clock port must toggle twice a period of the level over exactly the window.
  local toggles expected
  toggles=$(awk '/^ *\(INSTANCE dut$/ { dut = 1 } dut && /^ *\(clk_core \(T0 / { sub(/.*\(TC /, ""); sub(/\).*/, ""); print; exit }' \
    "$out/$window.saif")
  expected=$(awk -v from="$from" -v to="$to" -v period="$period" 'BEGIN { printf "%.0f", 2 * (to - from) / period }')
  [[ "$toggles" =~ ^[0-9]+$ ]] || { echo "$window window: no clk_core toggle count"; return 1; }
  test $(( toggles - expected )) -le 3 && test $(( expected - toggles )) -le 3 \
    || { echo "$window window: clk_core toggles $toggles times, $expected expected at $period ns"; return 1; }
}
record idle "$idle_from" "$idle_to" > "$out/idle_record.log" 2>&1 &
idle_job=$!
record busy "$busy_from" "$busy_to" > "$out/busy_record.log" 2>&1 &
busy_job=$!
# Both windows are waited for before either failure is reported, so that no simulation outlives the check.
wait $idle_job
idle_status=$?
wait $busy_job
busy_status=$?
test $idle_status -eq 0 || fail "$(tail -1 "$out/idle_record.log")"
test $busy_status -eq 0 || fail "$(tail -1 "$out/busy_record.log")"
echo "idle_power: windows simulated, $(( $(date +%s) - start )) s"

# power in each window
# Standard-cell power is the total without the macros and pads.
measure() {
  local window=$1
  local log="$out/${window}_power.log"
  POWER_DB="$out/database.odb" POWER_SDC="$sdc" POWER_SPEF="$spef" POWER_SCOPE=coho_acq_power/bench/dut \
    POWER_SAIF="$out/$window.saif" timeout "$seconds" openroad -no_init -exit -threads 4 scripts/idle_power.tcl \
    > "$log" 2>&1 || { echo "$window power analysis failed, log $log"; return 1; }

  local annotated missing unloaded unannotated partial
  annotated=$(awk '$1 == "saif" { print $2 }' "$log")
  missing=$(awk '$1 == "unannotated" { print $2 }' "$log")
  [[ "$annotated" =~ ^[0-9]+$ && "$missing" =~ ^[0-9]+$ ]] || { echo "no activity annotation in $log"; return 1; }
  test "$annotated" -gt 0 && test "$missing" -eq 0 \
    || { echo "$missing pins without simulated activity in the $window window, list in $log"; return 1; }
  unloaded=$(awk '$1 == "drivers" && $2 == "without" { print $4 }' "$log")
  unannotated=$(awk '$1 == "Found" && $3 == "unannotated" { print $2 }' "$log")
  partial=$(awk '$1 == "Found" && $3 == "partially" { print $2 }' "$log")
  [[ "$unloaded" =~ ^[0-9]+$ && "$unannotated" =~ ^[0-9]+$ && "$partial" =~ ^[0-9]+$ ]] \
    || { echo "no parasitic annotation in $log"; return 1; }
  test "$unannotated" -le "$unloaded" && test "$partial" -eq 0 \
    || { echo "$unannotated drivers without parasitics ($unloaded drive nothing), $partial in part" \
      "($(grep -m 1 "^nets named like an instance" "$log")), $log"; return 1; }

  awk '
    $1 == "Total" && NF == 6 { total = $5 }
    $1 == "Macro" && NF == 6 { macro = $5 }
    $1 == "Pad" && NF == 6 { pad = $5 }
    END {
      number = "^[0-9]+(\\.[0-9]+)?(e[-+][0-9]+)?$"
      if (total !~ number || macro !~ number || pad !~ number) { exit 1 }
      printf "%.3f %.3f %.3f\n", (total - macro - pad) * 1000, total * 1000, macro * 1000
    }
  ' "$log" || { echo "no power figures in $log"; return 1; }
}
figures=$(measure idle) || fail "$figures"
read -r idle_cells idle_total idle_macros <<< "$figures"
figures=$(measure busy) || fail "$figures"
read -r busy_cells busy_total busy_macros <<< "$figures"

# figures
ratio=$(awk -v idle="$idle_cells" -v busy="$busy_cells" 'BEGIN { if (busy > 0) printf "%.4f", idle / busy }')
test -n "$ratio" || fail "no full-load power"
echo "idle_power: database $database, parasitics $parasitics, typical corner (1.20 V, 25 C)"
echo "idle_power: idle window ${windows[0]} to ${windows[1]}, $idle_from to $idle_to ns"
echo "idle_power: busy window ${windows[2]} to ${windows[3]}, $busy_from to $busy_to ns"
echo "idle_power: idle standard cells $idle_cells mW (total $idle_total mW, macros $idle_macros mW)"
echo "idle_power: busy standard cells $busy_cells mW (total $busy_total mW, macros $busy_macros mW)"
echo "idle_power: ratio $ratio, limit $limit, $(( $(date +%s) - start )) s"
percent=$(awk -v ratio="$ratio" 'BEGIN { printf "%.1f%%", 100 * ratio }')
if awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio > limit) }'; then
  fail "idle standard-cell power $idle_cells mW is $percent of full load ($busy_cells mW), above 15%"
fi
echo "PASS idle_power $percent of full load (limit 15%), idle $idle_cells mW, busy $busy_cells mW"
