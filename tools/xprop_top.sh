#!/bin/sh
set -eu
out=${1:-build/xprop/dpc_top}
shift || true

mkdir -p "$out"
sources=$out/sources.f
ls rtl/common/*.sv rtl/site/*.sv rtl/top/*.sv > "$sources"
echo tb/cells/icg_model.sv >> "$sources"
echo tb/top/fakeram_256x128_model.sv >> "$sources"
echo tests/xprop/dpc_top_xprop_tb.sv >> "$sources"

# Four states from the start: registers and the SRAM contents begin unknown.
status=0
poppy sim -f "$sources" --top dpc_top_xprop_tb --timescale 1ns/1ps --seed 1 "$@" > "$out/xprop.log" 2>&1 || status=$?
tail -n 25 "$out/xprop.log"
if [ "$status" -ne 0 ] || ! grep -q '^XPROP PASS' "$out/xprop.log"; then
    echo "xprop dpc_top: FAIL (simulator exit $status, log $out/xprop.log)"
    exit 1
fi
echo "xprop dpc_top: PASS"
