#!/bin/sh
# usage: tools/gate_sim.sh LOG TOP SOURCE ...
set -eu

log=${1:?log file}
top=${2:?top module}
shift 2

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "GATE SIMULATION FAIL: missing $file"
    exit 1
  fi
done

# Cell models without timing, so the netlist runs in zero delay from X.
mkdir -p "$(dirname "$log")"
status=0
timeout 1200 poppy sim --timescale 1ns/1ps -nospecify "$@" --top "$top" > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -n 25 "$log"
  echo "GATE SIMULATION FAIL: $top (simulator exit $status, log in $log)"
  exit 1
fi
