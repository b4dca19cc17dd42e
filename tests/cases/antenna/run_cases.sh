#!/usr/bin/env bash
# The antenna check on each report of expected.txt, then the strict deck on two small layouts
cd "$(dirname "$0")"
bad=0
check() {
  local name=$1 status=$2 line=$3 text got
  text=$(python3 ../../../scripts/check_antenna.py "${@:4}")
  got=$?
  if [ $got -ne "$status" ] || ! grep -qF "$line" <<< "$text"; then
    echo "BAD $name: exit $got, expected $status and '$line'"
    bad=1
  else
    echo "ok  $name: exit $got, '$line'"
  fi
}

while read -r report status line; do
  case $report in '#'*|'') continue ;; esac
  check "$report" "$status" "$line" "$report"
done < expected.txt

# A diode that only Metal3 joins leaves the gate unprotected while Metal2 is etched
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
if klayout -b -r diode_layouts.py -rd cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
    -rd out="$work" > "$work/layouts.log" 2>&1; then
  for bridge in metal2 metal3; do
    ../../../scripts/antenna_strict.sh "$work/diode_$bridge.gds" antenna_case "$work/$bridge" 1 > /dev/null \
      || { echo "BAD diode_$bridge: the deck did not run"; bad=1; }
  done
  check diode_metal2 0 "PASS antenna: antenna_case.lyrdb: 0 entries" "$work/metal2/antenna_case.lyrdb"
  check diode_metal3 1 "FAIL Ant.b_Metal2: antenna_case at (0.72, 0.96) um, ratio 335.0" "$work/metal3/antenna_case.lyrdb"
else
  echo "BAD diode layouts not written:"; tail -n 5 "$work/layouts.log"; bad=1
fi
exit $bad
