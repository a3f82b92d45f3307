#!/bin/sh
set -eu

level=${1:?level name, such as dpc_site}
shift
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/xprop/${level}_xprop_tb.sv
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
out=${XPROP_OUT:-$root/build/xprop/$level}

for file in "$bench" "$cells"; do
  if [ ! -f "$file" ]; then
    echo "XPROP FAIL: missing $file"
    exit 1
  fi
done

mkdir -p "$out"
libraries="-y $root/rtl/common -y $root/rtl/site"
if [ "$level" = dpc_top ]; then
  libraries="$libraries -y $root/rtl/top"
fi

# Sources after the level's name replace the library units of the same name
status=0
timeout 600 poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify +libext+.sv $libraries -v "$cells" \
  "$@" "$bench" --top "${level}_xprop_tb" > "$out/sim.log" 2>&1 || status=$?
# A netlist monitor's lines stay in the log
grep -v '^FINE ' "$out/sim.log" || true

if [ "$status" -ne 0 ] || ! grep -q "^control outputs known in all" "$out/sim.log"; then
  echo "XPROP FAIL: $level (simulator exit $status)"
  exit 1
fi
echo "XPROP PASS: $level"
