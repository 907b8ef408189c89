#!/usr/bin/env bash
# core clock insertion delay on the routed layout: scripts/insertion_delay.sh [DATABASE] [SPEF] [OUT_DIR]
# A % in SPEF stands for the corner, so that each corner reads its own parasitics (final_%.spef).
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-build/flow/final.odb}"
spef="${2:-build/flow/final.spef}"
out="${3:-build/checks/insertion_delay}"
seconds="${INSERTION_DELAY_SECONDS:-1800}"
limit=3.0

fail() {
  echo "FAIL insertion_delay: $*"
  exit 1
}

# tools and files
for tool in openroad make timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
test -s "$database" || fail "missing $database"
# A SPEF of "-" stands for the placement estimate, which serves development on a database without extraction.
if [ "$spef" = "-" ]; then
  echo "insertion_delay: placement estimate instead of a SPEF, not a sign-off figure"
else
  for corner in slow fast; do
    test -s "${spef//%/$corner}" || fail "missing ${spef//%/$corner}"
  done
fi
mkdir -p "$out" || fail "cannot make $out"

# corner libraries
# They come from the flow's configuration unless make has exported them already.
slow_libs="${SLOW_LIB_FILES:-}"
fast_libs="${FAST_LIB_FILES:-}"
if [ -z "$slow_libs" ] || [ -z "$fast_libs" ]; then
  libs=$(printf 'PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2\ninclude flow/config.mk\nlibs:\n\t@echo $(SLOW_LIB_FILES)\n\t@echo $(FAST_LIB_FILES)\n' \
    | make -s -f - libs) || fail "cannot read the libraries from flow/config.mk"
  slow_libs=$(sed -n 1p <<< "$libs")
  fast_libs=$(sed -n 2p <<< "$libs")
fi
[[ "$slow_libs" == *sg13g2_stdcell_slow_1p08V_125C.lib* ]] || fail "no slow standard cells in: $slow_libs"
[[ "$fast_libs" == *sg13g2_stdcell_fast_1p32V_m40C.lib* ]] || fail "no fast standard cells in: $fast_libs"
for libs in "$slow_libs" "$fast_libs"; do
  count=$(wc -w <<< "$libs")
  test "$count" -eq 6 || fail "$count libraries, expected the standard cells and five SRAMs: $libs"
done

# one corner a session
# With both corners loaded, report_clock_latency and the pin arrivals mix them, so each corner has its own run.
for corner in slow fast; do
  libs=$slow_libs
  test "$corner" = fast && libs=$fast_libs
  log="$out/$corner.log"
  INSERTION_DB="$database" INSERTION_SPEF="${spef//%/$corner}" INSERTION_CORNER="$corner" INSERTION_LIBS="$libs" \
    INSERTION_OUT="$out" timeout "$seconds" openroad -no_init -exit -threads 2 scripts/insertion_delay.tcl \
    > "$log" 2>&1
  status=$?
  grep -E '^(parasitics|register and SRAM|annotation|read_spef|clk_|FAIL)' "$log"
  test $status -ne 124 || fail "$corner corner: time-out after $seconds s"
  test $status -eq 0 || grep -q '^FAIL' "$log" || tail -5 "$log"
  test $status -eq 0 || fail "$corner corner: openroad exited with $status, log $log"
  ! grep -q '^\[ERROR' "$log" || fail "$corner corner: errors in $log"
done

# results
summary=""
failed=""
for corner in slow fast; do
  for clock in clk_core clk_fe clk_reg; do
    lines=$(grep -c "^result $clock $corner " "$out/$corner.log")
    test "$lines" -eq 1 || fail "$lines results for $clock at $corner in $out/$corner.log"
  done
  line=$(grep "^result clk_core $corner " "$out/$corner.log")
  read -r _ _ _ sinks min mean max worst <<< "$line"
  for value in "$sinks" "$min" "$mean" "$max"; do
    [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "unparsed result line: $line"
  done
  test -n "$worst" || fail "unparsed result line: $line"
  summary="$summary $corner max $max ns ($sinks sinks),"
  if awk -v max="$max" -v limit="$limit" 'BEGIN { exit !(max > limit) }'; then
    failed="$failed $corner $max ns at $worst,"
  fi
done

source_note="SPEF $spef"
test "$spef" = "-" && source_note="placement estimate"
if [ -n "$failed" ]; then
  fail "clk_core insertion delay above $limit ns:${failed%,} ($source_note)"
fi
echo "PASS insertion_delay clk_core${summary%,} within $limit ns, $database, $source_note"
