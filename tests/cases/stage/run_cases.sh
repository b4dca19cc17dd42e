#!/usr/bin/env bash
# Each case of expected.txt: the stage check's exit status and one line it must print
cd "$(dirname "$0")"
bad=0
while read -r metrics pending status line; do
  case $metrics in '#'*|'') continue ;; esac
  options=()
  [ "$pending" != "-" ] && options=(--pending "$pending")
  text=$(python3 ../../../scripts/check_stage.py "$metrics" --design eoc_partition "${options[@]}")
  got=$?
  if [ $got -ne "$status" ] || ! grep -qF "$line" <<< "$text"; then
    echo "BAD $metrics $pending: exit $got, expected $status and '$line'"
    bad=1
  else
    echo "ok  $metrics $pending: exit $got, '$line'"
  fi
done < expected.txt
exit $bad
