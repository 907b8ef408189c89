#!/usr/bin/env bash
# Liberty models against the routed block, slow and fast corner:
# scripts/check_timing_model.sh SLOW_MODEL FAST_MODEL BUILD [OUT_DIR]
# BUILD holds the revision's final.odb, final_slow.spef and final_fast.spef.
set -uo pipefail
cd "$(dirname "$0")/.."

slow_model="${1:-}"
fast_model="${2:-}"
build="${3:-}"
out="${4:-build/checks/timing_model}"
seconds="${TIMING_MODEL_SECONDS:-1800}"
export REVISION="${REVISION:-base}"

fail() {
  echo "FAIL check_timing_model: $*"
  exit 1
}

# tools and files
for tool in openroad sta make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
test -s "$slow_model" || fail "missing slow model '$slow_model'"
test -s "$fast_model" || fail "missing fast model '$fast_model'"
test -d "$build" || fail "missing build folder '$build'"
database="$build/final.odb"
test -s "$database" || fail "missing database '$database'"
for corner in slow fast; do
  test -s "$build/final_$corner.spef" || fail "missing SPEF '$build/final_$corner.spef'"
done
mkdir -p "$out" || fail "cannot make $out"

# libraries of each corner, from the flow's configuration unless make has exported them
read_libs() {
  local name="$1"
  if [ -n "${!name:-}" ]; then
    echo "${!name}"
  else
    printf 'PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2\ninclude flow/config.mk\nlibs:\n\t@echo $(%s)\n' "$name" \
      | make -s -f - libs
  fi
}
slow_libs=$(read_libs SLOW_LIB_FILES) || fail "cannot read SLOW_LIB_FILES from flow/config.mk"
fast_libs=$(read_libs FAST_LIB_FILES) || fail "cannot read FAST_LIB_FILES from flow/config.mk"
[[ "$slow_libs" == *sg13g2_stdcell_slow_1p08V_125C.lib* ]] || fail "no slow standard cells in: $slow_libs"
[[ "$fast_libs" == *sg13g2_stdcell_fast_1p32V_m40C.lib* ]] || fail "no fast standard cells in: $fast_libs"
[[ "$fast_libs" != *slow* ]] || fail "slow libraries among the fast ones: $fast_libs"

# one corner, block then model
# Each corner's block is timed in a session that holds only that corner's libraries, as its model was written,
# because OpenSTA with several corners loaded gives every corner the slow clock-to-output. The model is read by
# OpenSTA alone, so the check does not rest on the tool that wrote it.
check_corner() {
  local corner="$1" model="$2" libs="$3"
  local dir="$out/$corner" status
  mkdir -p "$dir" || { echo "FAIL check_timing_model: cannot make $dir"; return 1; }
  rm -f "$dir/block_arcs.txt" "$dir/model_check.v" "$dir/arcs.rpt" "$dir/block.log" "$dir/model.log"

  CHECK_PART=block CHECK_CORNER="$corner" CHECK_OUT="$dir" CHECK_DB="$database" \
    CHECK_SPEF="$build/final_$corner.spef" CHECK_LIBS="$libs" \
    timeout "$seconds" openroad -no_init -exit -threads 2 scripts/check_timing_model.tcl > "$dir/block.log" 2>&1
  status=$?
  grep '^FAIL' "$dir/block.log"
  if [ $status -eq 124 ]; then
    echo "FAIL check_timing_model: $corner block timing: time-out after $seconds s"
    return 1
  elif [ $status -ne 0 ]; then
    echo "FAIL check_timing_model: $corner block timing: openroad exited with $status, log $dir/block.log"
    return 1
  elif grep -q '^\[ERROR' "$dir/block.log"; then
    echo "FAIL check_timing_model: $corner block timing: errors in $dir/block.log"
    return 1
  fi

  CHECK_PART=model CHECK_CORNER="$corner" CHECK_OUT="$dir" CHECK_MODEL="$model" \
    timeout "$seconds" sta -no_init -no_splash -exit scripts/check_timing_model.tcl > "$dir/model.log" 2>&1
  status=$?
  grep -E '^(status|PASS|FAIL|none|check_timing_model:)' "$dir/model.log"
  if [ $status -eq 124 ]; then
    echo "FAIL check_timing_model: $corner model timing: time-out after $seconds s"
    return 1
  elif [ $status -ne 0 ]; then
    echo "FAIL check_timing_model: $corner model timing: sta exited with $status, log $dir/model.log"
    return 1
  elif grep -q '^\(\[ERROR\|Error\)' "$dir/model.log"; then
    echo "FAIL check_timing_model: $corner model timing: errors in $dir/model.log"
    return 1
  elif ! grep -q '^PASS check_timing_model' "$dir/model.log"; then
    echo "FAIL check_timing_model: $corner: no verdict in $dir/model.log"
    return 1
  fi
}

# Both corners run, so that a report is left for each, and either one failing fails the check.
echo "== slow model $slow_model"
check_corner slow "$slow_model" "$slow_libs"
slow_status=$?
echo "== fast model $fast_model"
check_corner fast "$fast_model" "$fast_libs"
fast_status=$?
test $slow_status -eq 0 || fail "slow model refused, report $out/slow/arcs.rpt"
test $fast_status -eq 0 || fail "fast model refused, report $out/fast/arcs.rpt"
echo "PASS check_timing_model: slow and fast models agree with the block, reports in $out/slow and $out/fast"
