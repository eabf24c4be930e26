#!/usr/bin/env bash
# runs scripts/placed_timing.tcl in one mode and prints its summary line;
# a crash, a time-out or a missing summary fails
set -u
mode=$1
log=$2
MODE=$mode timeout 1800 openroad -exit -no_init -threads 4 scripts/placed_timing.tcl > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "placed timing $mode: openroad exited $status, see $log"
  exit 1
fi
if ! grep '^PLACED ' "$log"; then
  echo "placed timing $mode: no summary in $log"
  exit 1
fi
