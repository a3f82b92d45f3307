#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

# The top uses the partition's script with its own SRAM model.
exec "$root/tools/xprop.sh" dpc_top "$root/tb/top/fakeram_256x128_model.sv" "$@"
