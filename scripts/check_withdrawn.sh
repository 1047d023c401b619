#!/bin/bash
# Fails when a netlist instantiates the withdrawn macro, and when a netlist is missing or empty.
set -uo pipefail

withdrawn=fakeram_256x128
status=0

if [ $# -eq 0 ]; then
  echo "check_withdrawn: no netlist given" >&2
  exit 1
fi

for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL $netlist: missing or empty"
    status=1
    continue
  fi
  hits=$(grep -nw "$withdrawn" "$netlist" | head -5)
  if [ -n "$hits" ]; then
    echo "FAIL $netlist: holds $withdrawn"
    echo "$hits"
    status=1
  else
    echo "PASS $netlist: no $withdrawn"
  fi
done
exit $status
