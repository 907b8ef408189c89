#!/usr/bin/env bash
# bad copies of the slow and fast models, each of which check_timing_model must refuse:
# tests/cases/check_timing_model/run.sh SLOW_MODEL FAST_MODEL BUILD [OUT_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

slow_model="${1:-}"
fast_model="${2:-}"
build="${3:-}"
out="${4:-build/checks/check_timing_model_case}"

fail() {
  echo "FAIL check_timing_model case: $*"
  exit 1
}

test -s "$slow_model" || fail "missing slow model '$slow_model'"
test -s "$fast_model" || fail "missing fast model '$fast_model'"
mkdir -p "$out" || fail "cannot make $out"

# Add AMOUNT to the delay or constraint tables (not the slews) of one timing group of PIN.
shift_arc() {
  awk -v pin="$1" -v type="$2" -v amount="$3" '
    $0 == "    pin(\"" pin "\") {" { inside = 1 }
    inside && /^    }$/ { inside = 0 }
    inside && /^      timing\(\) \{$/ { group = 1; matched = 0 }
    group && /^      }$/ { group = 0 }
    group && $0 ~ "timing_type : " type ";" { matched = 1 }
    matched && /(rise_constraint|fall_constraint|cell_rise|cell_fall)\(/ { table = 1 }
    matched && /(rise_transition|fall_transition)\(/ { table = 0 }
    group && matched && table && match($0, /values\("[-0-9., ]+"\)/) {
      count = split(substr($0, RSTART + 8, RLENGTH - 10), numbers, ",")
      list = ""
      for (i = 1; i <= count; i++) {
        list = list (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + amount)
      }
      $0 = substr($0, 1, RSTART - 1) "values(\"" list "\")" substr($0, RSTART + RLENGTH)
      done++
    }
    { print }
    END { exit !done }
  ' "$4"
}

# Leave out the timing group of PIN with the given timing type.
remove_arc() {
  awk -v pin="$1" -v type="$2" '
    $0 == "    pin(\"" pin "\") {" { inside = 1 }
    inside && /^    }$/ { inside = 0 }
    inside && /^      timing\(\) \{$/ { group = $0; grouping = 1; next }
    grouping {
      group = group "\n" $0
      if ($0 ~ /^      }$/) {
        grouping = 0
        if (group ~ "timing_type : " type ";") {
          removed = 1
        } else {
          print group
        }
      }
      next
    }
    { print }
    END { exit !removed }
  ' "$3"
}

# bad models
# Each case is named corner_kind_change and is checked against the real model of the other corner.
shift_arc cmd_valid setup_rising 0.100 "$slow_model" > "$out/slow_setup_shifted.lib" \
  || fail "no cmd_valid setup arc in $slow_model"
remove_arc res_ready setup_rising "$slow_model" > "$out/slow_setup_missing.lib" \
  || fail "no res_ready setup arc in $slow_model"
shift_arc cmd_valid hold_rising 0.100 "$fast_model" > "$out/fast_hold_shifted.lib" \
  || fail "no cmd_valid hold arc in $fast_model"
remove_arc res_ready hold_rising "$fast_model" > "$out/fast_hold_missing.lib" \
  || fail "no res_ready hold arc in $fast_model"
shift_arc cmd_ready rising_edge -0.100 "$fast_model" > "$out/fast_output_shifted.lib" \
  || fail "no cmd_ready clock-to-output arc in $fast_model"
remove_arc res_valid rising_edge "$fast_model" > "$out/fast_output_missing.lib" \
  || fail "no res_valid clock-to-output arc in $fast_model"

# the changed arc of each case, as the report gives it
expected=(
  "slow_setup_shifted commands setup cmd_valid"
  "slow_setup_missing results setup res_ready"
  "fast_hold_shifted commands hold cmd_valid"
  "fast_hold_missing results hold res_ready"
  "fast_output_shifted commands min_output cmd_ready"
  "fast_output_missing results min_output res_valid"
)

# Each bad model must fail on the arc that was changed and on no other, and the other corner must pass.
for item in "${expected[@]}"; do
  read -r case group kind port <<< "$item"
  corner="${case%%_*}"
  other=$([ "$corner" = slow ] && echo fast || echo slow)
  model="$out/$case.lib"
  if [ "$corner" = slow ]; then
    original="$slow_model"
    models=("$model" "$fast_model")
  else
    original="$fast_model"
    models=("$slow_model" "$model")
  fi
  changed=$(diff "$original" "$model" | grep -c '^<')
  scripts/check_timing_model.sh "${models[@]}" "$build" "$out/$case" > "$out/$case.log" 2>&1
  status=$?
  report="$out/$case/$corner/arcs.rpt"
  test -s "$report" || fail "$case: no report $report, see $out/$case.log"
  failed=$(awk '$1 == "FAIL" { print $2, $3, $4 }' "$report")
  echo "$case: $changed lines of the model changed or left out, refused on: ${failed:-nothing}"
  grep -E '^FAIL' "$out/$case.log" | sed "s/^/$case: /"
  test $status -ne 0 || fail "$case model passed the check"
  test "$failed" = "$group $kind $port" || fail "$case: expected a failure on $group $kind $port only, see $report"
  grep -q "^PASS check_timing_model: $other," "$out/$case.log" \
    || fail "$case: the $other model did not pass, see $out/$case.log"
done
echo "PASS check_timing_model case: ${#expected[@]} bad models refused, each on its changed arc"
