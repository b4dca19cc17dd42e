#!/usr/bin/env bash
# Landing checks, run by make ci
set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-$(( $(nproc) < 8 ? $(nproc) : 8 ))}
half=$(( cores > 1 ? cores / 2 : 1 ))
out=build/ci
rm -rf "$out/logs" "$out/results" "$out/eco-done"
mkdir -p "$out/logs"
: > "$out/results"

# A step passes on exit 0 within its limit in minutes, and no step runs past the run's deadline.
# Its log stays under build/ci/logs.
deadline=$(( SECONDS + 170 * 60 ))
step() {
  local name=$1 limit=$(( $2 * 60 ))
  shift 2
  local log=$out/logs/$name.log start=$SECONDS
  local left=$(( deadline - SECONDS ))
  [ $left -lt $limit ] && limit=$left
  if [ $limit -le 0 ]; then
    echo "FAIL $name (not run: the run's 170 minutes are spent)" | tee -a "$out/results"
    return
  fi
  timeout --kill-after=60 "$limit" "$@" < /dev/null > "$log" 2>&1
  local status=$?
  local took=$(( SECONDS - start ))
  if [ $status -eq 0 ]; then
    echo "PASS $name ($took s)" | tee -a "$out/results"
  else
    [ $status -eq 124 ] && echo "time-out after $limit s" >> "$log"
    echo "FAIL $name ($took s, exit $status)" | tee -a "$out/results"
    tail -n 12 "$log" | sed 's/^/    /'
  fi
}

# The bad layouts that the floorplan check must reject, each on its own rule, and the good ones it must pass
floorplan_cases() {
  local cases=tests/cases/floorplan bad=0
  for good in partition_good.def top_good.def; do
    python3 scripts/check_floorplan.py "$cases/$good" --lef "$cases/eoc_partition.lef" --settings "$cases/layers_good.tcl" \
      || { echo "$good: rejected"; bad=1; }
  done
  while read -r def rule settings; do
    case $def in '#'*|'') continue ;; esac
    local text
    text=$(python3 scripts/check_floorplan.py "$cases/$def" --lef "$cases/eoc_partition.lef" \
      --settings "$cases/${settings:-layers_good.tcl}")
    local status=$?
    if [ $status -ne 1 ] || ! grep -q "^FAIL $rule:" <<< "$text"; then
      echo "$def: exit $status, and no FAIL $rule"
      bad=1
    else
      echo "$def: FAIL $rule as expected"
    fi
  done < "$cases/expected.txt"
  return $bad
}
export -f floorplan_cases

# Two lanes share the cores. The first takes sign-off's function checks of version 2.1, the reset
# race test and the checks' own bad-input cases; the second runs the target checks' cases, routes
# both levels of 2.1 with the clock plan's check between the top's placement and its tree, checks
# them, runs the unit, model and gate proofs, and ends with the early sign-off of the placed
# partition. Versions 1.0 to 1.3 are rebuilt by make signoff.
function_lane() {
  step lock 5 signoff lock
  step sources 5 make v2-src
  step partition-function 60 signoff run signoff/eoc_partition_2.1.toml --only lock,design,bench,coverage,mutants \
    -j "$half" --out "$out/partition-function"
  step top-function 60 signoff run signoff/eoc_top_2.1.toml --only lock,design,bench,coverage,mutants -j "$half" \
    --out "$out/top-function"
  step race-test 5 make race-test
  step stage-cases 5 bash tests/cases/stage/run_cases.sh
  step antenna-cases 5 bash tests/cases/antenna/run_cases.sh
  step eco-cases 5 python3 tests/cases/eco/run_cases.py
  step spare-cases 5 python3 tests/cases/spares/run_cases.py
  step pin-cases 5 python3 tests/cases/pins/run_cases.py
}

layout_lane() {
  step floorplan-cases 5 bash -c floorplan_cases
  step target-cases 20 python3 tests/targets/run_cases.py
  step partition-route 30 make v2-partition THREADS="$half"
  step partition-stage 5 python3 scripts/check_stage.py build/v2.1/eoc_partition/reports/5_4_power.metrics \
    --design eoc_partition --pending signoff/pending
  step top-route 30 make v2-top THREADS="$half"
  step top-stage 5 python3 scripts/check_stage.py build/v2.1/eoc_top/reports/5_4_power.metrics \
    --design eoc_top --pending signoff/pending
  step views 30 make v2-views THREADS="$half"
  step top-electrical 10 signoff run signoff/eoc_top_2.1.toml --only electrical -j "$half" --out "$out/top-electrical"
  step top-early 30 signoff run signoff/eoc_top_2.1.toml --early build/v2.1/eoc_top/3_place.def -j "$half" \
    --out "$out/top-early"
  step layout-checks 5 make v2-layout-checks
  step equivalence 45 make v2-equivalence THREADS="$half"
  step units 10 python3 build/v2.1/src/tests/unit/run_units.py --jobs "$half"
  step model 5 bash -c "cd build/v2.1/src && python3 -m unittest tests/model/test_model.py"
  step power-formal 20 make power-formal
  step power-mutants 10 make power-formal-mutants
  step partition-early 30 signoff run signoff/eoc_partition_2.1.toml --early build/v2.1/eoc_partition/3_place.def \
    -j "$half" --out "$out/partition-early"
}

function_lane &
layout_lane
wait

passed=$(grep -c '^PASS' "$out/results")
failed=$(grep -c '^FAIL' "$out/results")
echo "$passed passed, $failed failed" | tee "$out/summary"
[ "$failed" -eq 0 ]
