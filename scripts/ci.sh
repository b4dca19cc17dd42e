#!/usr/bin/env bash
# Landing checks, run by make ci
set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-$(( $(nproc) < 8 ? $(nproc) : 8 ))}
half=$(( cores > 1 ? cores / 2 : 1 ))
out=build/ci
rm -rf "$out/logs" "$out/results" "$out/partition-routed" "$out/eco-done"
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

# Two lanes share the cores. The first takes the function checks and then the partition's routed
# layout, once the second has routed it; the second routes both levels and checks the top.
function_lane() {
  step lock 5 signoff lock
  step partition-function 60 signoff run signoff/eoc_partition.toml --only lock,design,bench,coverage,mutants -j "$half" \
    --out "$out/partition-function"
  step top-function 60 signoff run signoff/eoc_top.toml --only lock,design,bench,coverage,mutants -j "$half" \
    --out "$out/top-function"
  step eco-sources 5 make eco-src
  step units 10 python3 tests/unit/run_units.py --jobs "$half"
  step spare-sources 5 make spare-src
  step partition-1.2-bench 30 signoff run signoff/eoc_partition_1.2.toml --only lock,design,bench -j "$half" \
    --out "$out/partition-1.2-bench"
  step units-1.2 10 python3 build/spare/src/tests/unit/run_units.py --jobs "$half"
  step model-1.2 5 bash -c "cd build/spare/src && python3 -m unittest tests/model/test_model.py"
  step metal-sources 5 make metal-src
  step partition-1.3-bench 30 signoff run signoff/eoc_partition_1.3.toml --only lock,design,bench -j "$half" \
    --out "$out/partition-1.3-bench"
  step units-1.3 10 python3 build/metal/src/tests/unit/run_units.py --jobs "$half"
  step model-1.3 5 bash -c "cd build/metal/src && python3 -m unittest tests/model/test_model.py"
  step target-cases 15 python3 tests/targets/run_cases.py
  step stage-cases 5 bash tests/cases/stage/run_cases.sh
  step antenna-cases 5 bash tests/cases/antenna/run_cases.sh
  step eco-cases 5 python3 tests/cases/eco/run_cases.py
  step spare-cases 5 python3 tests/cases/spares/run_cases.py
  step pin-cases 5 python3 tests/cases/pins/run_cases.py
  until [ -e "$out/partition-routed" ] || [ $SECONDS -ge $deadline ]; do sleep 5; done
  step partition-early 30 signoff run signoff/eoc_partition.toml --early build/eoc_partition/3_place.def -j "$half" \
    --out "$out/partition-early"
  step partition-floorplan 5 python3 scripts/check_floorplan.py build/eoc_partition/6_final.def \
    --settings flow/lib/design.tcl --pending signoff/pending
  step partition-equivalence 45 make equivalence LEVEL=eoc_partition THREADS="$half"
  step eco 30 make eco-views eco-equivalence THREADS="$half"
  touch "$out/eco-done"
}

layout_lane() {
  step floorplan-cases 5 bash -c floorplan_cases
  step partition-route 60 make gds abstract LEVEL=eoc_partition THREADS="$half"
  step partition-stage 5 python3 scripts/check_stage.py build/eoc_partition/reports/5_3_eco.metrics \
    --design eoc_partition --pending signoff/pending
  touch "$out/partition-routed"
  step top-route 60 make gds LEVEL=eoc_top THREADS="$half"
  step top-stage 5 python3 scripts/check_stage.py build/eoc_top/reports/5_3_eco.metrics \
    --design eoc_top --pending signoff/pending
  step top-electrical 10 signoff run signoff/eoc_top.toml --only electrical -j "$half" --out "$out/top-electrical"
  step top-early 30 signoff run signoff/eoc_top.toml --early build/eoc_top/3_place.def -j "$half" --out "$out/top-early"
  step top-floorplan 5 python3 scripts/check_floorplan.py build/eoc_top/6_final.def \
    --lef build/eoc_partition/eoc_partition.lef --settings flow/lib/design.tcl --pending signoff/pending
  step top-equivalence 45 make equivalence LEVEL=eoc_top THREADS="$half"
  until [ -e "$out/eco-done" ] || [ $SECONDS -ge $deadline ]; do sleep 5; done
  step spare 30 make spare-views spare-equivalence THREADS="$half"
  step spare-check 5 make spare-targets PARTITION_DEF=build/spare/eoc_partition/6_final.def \
    TOP_DEF=build/spare/eoc_top/6_final.def PARTITION_LEF=build/spare/eoc_partition/eoc_partition.lef SPARES_USED=
  step partition-1.2-floorplan 5 python3 scripts/check_floorplan.py build/spare/eoc_partition/6_final.def \
    --settings flow/lib/design.tcl --pending signoff/pending
  step metal 30 make metal-prove metal-views metal-equivalence THREADS="$half"
  step metal-spare-check 5 make spare-targets PARTITION_DEF=build/metal/eoc_partition/6_final.def \
    TOP_DEF=build/metal/eoc_top/6_final.def PARTITION_LEF=build/metal/eoc_partition/eoc_partition.lef \
    SPARES_USED=flow/metal/eoc_partition.fix.tsv SPARES_REACH=$out/spare_reach.tsv
  step partition-1.3-floorplan 5 python3 scripts/check_floorplan.py build/metal/eoc_partition/6_final.def \
    --settings flow/lib/design.tcl --pending signoff/pending
}

function_lane &
layout_lane
wait

passed=$(grep -c '^PASS' "$out/results")
failed=$(grep -c '^FAIL' "$out/results")
echo "$passed passed, $failed failed" | tee "$out/summary"
[ "$failed" -eq 0 ]
