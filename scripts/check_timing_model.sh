#!/usr/bin/env bash
# slow-corner Liberty model against the routed block: scripts/check_timing_model.sh MODEL DATABASE SPEF [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

model="${1:-}"
database="${2:-}"
spef="${3:-}"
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
test -s "$model" || fail "missing model '$model'"
test -s "$database" || fail "missing database '$database'"
test -s "$spef" || fail "missing SPEF '$spef'"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/block_arcs.txt" "$out/model_check.v" "$out/arcs.rpt"

# slow libraries, from the flow's configuration unless make has exported them
libs="${SLOW_LIB_FILES:-}"
if [ -z "$libs" ]; then
  query='PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2\ninclude flow/config.mk\nlibs:\n\t@echo $(SLOW_LIB_FILES)\n'
  libs=$(printf "$query" | make -s -f - libs) || fail "cannot read the libraries from flow/config.mk"
fi
[[ "$libs" == *sg13g2_stdcell_slow_1p08V_125C.lib* ]] || fail "no slow standard cells in: $libs"

# block, then model
# The model is read by OpenSTA alone, so the check does not rest on the tool that wrote it.
CHECK_PART=block CHECK_OUT="$out" CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_LIBS="$libs" \
  timeout "$seconds" openroad -no_init -exit -threads 2 scripts/check_timing_model.tcl > "$out/block.log" 2>&1
status=$?
test $status -ne 124 || fail "block timing: time-out after $seconds s"
grep '^FAIL' "$out/block.log"
test $status -eq 0 || fail "block timing: openroad exited with $status, log $out/block.log"
! grep -q '^\[ERROR' "$out/block.log" || fail "block timing: errors in $out/block.log"

CHECK_PART=model CHECK_OUT="$out" CHECK_MODEL="$model" \
  timeout "$seconds" sta -no_init -no_splash -exit scripts/check_timing_model.tcl > "$out/model.log" 2>&1
status=$?
test $status -ne 124 || fail "model timing: time-out after $seconds s"
grep -E '^(status|PASS|FAIL|none|check_timing_model:)' "$out/model.log"
test $status -eq 0 || fail "model timing: sta exited with $status, log $out/model.log"
! grep -q '^\(\[ERROR\|Error\)' "$out/model.log" || fail "model timing: errors in $out/model.log"
grep -q '^PASS check_timing_model' "$out/model.log" || fail "no verdict in $out/model.log"
