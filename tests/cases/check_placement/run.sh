#!/usr/bin/env bash
# a cell of unit_group in the strip above u_srf, which check_placement.tcl must refuse:
# tests/cases/check_placement/run.sh DATABASE [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

database="${1:-}"
out="${2:-build/checks/check_placement_case}"

fail() {
  echo "FAIL check_placement case: $*"
  exit 1
}

test -s "$database" || fail "missing database '$database'"
mkdir -p "$out" || fail "cannot make $out"

CASE_IN="$database" CASE_OUT="$out/group_cell_in_strip.odb" timeout 600 openroad -no_init -exit -threads 2 \
  tests/cases/check_placement/group_cell_in_strip.tcl > "$out/make_case.log" 2>&1 \
  || { tail -5 "$out/make_case.log"; fail "no case made from $database"; }
grep '^moved ' "$out/make_case.log"

CHECK_DB="$out/group_cell_in_strip.odb" timeout 600 openroad -no_init -exit -threads 2 scripts/check_placement.tcl \
  > "$out/check.log" 2>&1
status=$?
grep -E '^(FAIL|region|read registers|check_placement)' "$out/check.log"
test $status -ne 0 || fail "check_placement.tcl passed the moved cell"
grep -q '^FAIL unit_group cells in the strip .* above u_srf: 1 ' "$out/check.log" \
  || fail "check_placement.tcl failed elsewhere, see $out/check.log"
echo "PASS check_placement case: the group cell in the strip above u_srf was refused"
