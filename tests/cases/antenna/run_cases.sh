#!/usr/bin/env bash
# Each case of expected.txt: the antenna check's exit status and one line it must print
cd "$(dirname "$0")"
bad=0
while read -r report status line; do
  case $report in '#'*|'') continue ;; esac
  text=$(python3 ../../../scripts/check_antenna.py "$report")
  got=$?
  if [ $got -ne "$status" ] || ! grep -qF "$line" <<< "$text"; then
    echo "BAD $report: exit $got, expected $status and '$line'"
    bad=1
  else
    echo "ok  $report: exit $got, '$line'"
  fi
done < expected.txt
exit $bad
