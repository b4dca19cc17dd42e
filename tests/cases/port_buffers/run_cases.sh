#!/usr/bin/env bash
# Each case of expected.txt: the port buffer check's exit status and one line it must print
cd "$(dirname "$0")"
bad=0
while read -r partition status line; do
  case $partition in '#'*|'') continue ;; esac
  text=$(python3 ../../../scripts/check_port_buffers.py --top-def top.def --partition-def "$partition")
  got=$?
  if [ $got -ne "$status" ] || ! grep -qF "$line" <<< "$text"; then
    echo "BAD $partition: exit $got, expected $status and '$line'"
    bad=1
  else
    echo "ok  $partition: exit $got, '$line'"
  fi
done < expected.txt
exit $bad
