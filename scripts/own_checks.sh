#!/usr/bin/env bash
# the project's own checks on the final layout: [REVISION=125] scripts/own_checks.sh [BUILD_DIR [LOG_DIR [PREFIX]]]
# Every check runs, each into LOG_DIR/NAME.log. A failing check that signoff/pending lists as PREFIX followed by its
# name is reported as open; any other failure makes the run fail. REVISION picks the level as it does for the flow:
# the base by default (build/flow, logs in build/checks), or 125 for the speed grade (build/flow125, logs in
# build/flow125/checks).
set -uo pipefail
cd "$(dirname "$0")/.."

export REVISION="${REVISION:-base}"
if [ "$REVISION" = 125 ]; then
  build="${1:-build/flow125}"
  logs="${2:-build/flow125/checks}"
else
  build="${1:-build/flow}"
  logs="${2:-build/checks}"
fi
prefix="${3:-}"
mkdir -p "$logs"

run() {
  local name=$1
  shift
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS" "$logs/$name.log"; then
    echo "PASS  $name"
    return
  fi
  tail -3 "$logs/$name.log" | sed 's/^/      /'
  if grep -q "^$prefix$name " signoff/pending; then
    echo "OPEN  $name (listed in signoff/pending)"
  else
    echo "FAIL  $name, log $logs/$name.log"
    failed="$failed $name"
  fi
}

failed=""

# core period of the level, as the constraints give it
PERIOD_DB="$build/final.odb" timeout 600 openroad -no_init -exit -threads 1 scripts/core_period.tcl \
  > "$logs/core_period.log" 2>&1
period=$(awk '$1 == "period" && $2 == "clk_core" { print $3 }' "$logs/core_period.log")
if [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "level: REVISION $REVISION, clk_core period $period ns"
else
  tail -3 "$logs/core_period.log" | sed 's/^/      /'
  echo "FAIL  core_period, log $logs/core_period.log"
  failed="$failed core_period"
  period=""
fi

run four_state scripts/four_state.sh rtl "$logs/four_state" ${period:+"$period"}
run scan_shift scripts/scan_shift.sh "$build/final.odb" "$logs/scan"
run insertion_delay scripts/insertion_delay.sh "$build/final.odb" "$build/final_%.spef" "$logs/insertion_delay"
run utilization env CHECK_DB="$build/final.odb" timeout 600 openroad -no_init -exit -threads 2 scripts/check_utilization.tcl
run topmetal2 klayout -b -r scripts/check_topmetal2.py -rd gds="$build/final.gds"
run idle_power scripts/idle_power.sh "$build/final.odb" "$build/final.spef" "$logs/idle_power"

if [ -n "$failed" ]; then
  echo "own checks failed:$failed"
  exit 1
fi
echo "own checks: no failure outside signoff/pending"
