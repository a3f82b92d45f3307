#!/bin/bash
# usage: tools/unit_sim.sh FILE_LIST TOP LOG [SEED]
set -euo pipefail

list=${1:?file list}
top=${2:?top module}
log=${3:?log file}
seed=${4:-1}
simulator=${SIMULATOR:-poppy}

if [ ! -f "$list" ]; then
  echo "UNIT SIMULATION FAIL: missing file list $list"
  exit 1
fi
while read -r file; do
  if [ -n "$file" ] && [ ! -f "$file" ]; then
    echo "UNIT SIMULATION FAIL: $list names a missing file $file"
    exit 1
  fi
done < "$list"

mkdir -p "$(dirname "$log")"
rm -f "$log"

# The bench has its own watchdog. The time-out catches a simulator that hangs.
status=0
TIMEFORMAT="$top: %U s user and %S s system CPU, %R s wall"
{ time timeout 300 "$simulator" sim --timescale 1ns/1ps --threads 1 --build-threads 2 -f "$list" --top "$top" \
    --seed "$seed" "+seed=$seed" > "$log" 2>&1 || status=$?; } 2>&1

errors=$(grep -c -E '^(ERROR|FATAL|%Error|Error)|UNIT FAIL' "$log" || true)
if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q '^UNIT PASS' "$log"; then
  grep -E '^(ERROR|FATAL|%Error|Error)|UNIT FAIL' "$log" | head -n 10 || true
  tail -n 5 "$log"
  echo "UNIT SIMULATION FAIL: $top (simulator exit $status, $errors error lines, log in $log)"
  exit 1
fi
grep '^UNIT PASS' "$log"
