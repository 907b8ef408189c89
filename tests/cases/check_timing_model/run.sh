#!/usr/bin/env bash
# two bad copies of a slow model, each of which check_timing_model must refuse:
# tests/cases/check_timing_model/run.sh MODEL DATABASE SPEF [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

model="${1:-}"
database="${2:-}"
spef="${3:-}"
out="${4:-build/checks/check_timing_model_case}"

fail() {
  echo "FAIL check_timing_model case: $*"
  exit 1
}

test -s "$model" || fail "missing model '$model'"
mkdir -p "$out" || fail "cannot make $out"

# cmd_valid setup to clk_core, rising data, 100 ps later
awk '
  /^    pin\("cmd_valid"\) \{$/ { pin = 1 }
  pin && /^    }$/ { pin = 0 }
  pin && /timing_type : setup_rising;/ { setup = 1 }
  setup && !done && /rise_constraint/ { rise = 1 }
  rise && !done && match($0, /values\("-?[0-9.]+"\)/) {
    value = substr($0, RSTART + 8, RLENGTH - 10)
    sub(/values\("-?[0-9.]+"\)/, sprintf("values(\"%.5f\")", value + 0.100))
    done = 1
  }
  { print }
  END { exit !done }
' "$model" > "$out/shifted.lib" || fail "no cmd_valid setup arc in $model"

# res_ready setup to clk_core left out
awk '
  /^    pin\("res_ready"\) \{$/ { pin = 1 }
  pin && /^    }$/ { pin = 0 }
  pin && /^      timing\(\) \{$/ { group = $0; grouping = 1; next }
  grouping {
    group = group "\n" $0
    if ($0 ~ /^      }$/) {
      grouping = 0
      if (group ~ /setup_rising/) {
        removed = 1
      } else {
        print group
      }
    }
    next
  }
  { print }
  END { exit !removed }
' "$model" > "$out/missing.lib" || fail "no res_ready setup arc in $model"

echo "changed lines: $(diff "$model" "$out/shifted.lib" | grep -c '^>') in shifted.lib," \
  "$(diff "$model" "$out/missing.lib" | grep -c '^<') removed in missing.lib"

# Each bad model must fail, on the arc that was changed.
for case in shifted missing; do
  scripts/check_timing_model.sh "$out/$case.lib" "$database" "$spef" "$out/$case" > "$out/$case.log" 2>&1
  status=$?
  grep -E '^(FAIL|check_timing_model:)' "$out/$case.log" | sed "s/^/$case: /"
  test $status -ne 0 || fail "$case model passed the check"
done
grep -q '^FAIL  commands   setup   cmd_valid ' "$out/shifted.log" \
  || fail "shifted model failed elsewhere, see $out/shifted.log"
grep -q '^FAIL  results    setup   res_ready .*no arc in the model' "$out/missing.log" \
  || fail "missing arc not found, see $out/missing.log"
echo "PASS check_timing_model case: the shifted cmd_valid setup and the missing res_ready setup were refused"
