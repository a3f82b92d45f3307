#!/bin/bash
set -u -o pipefail
[ $# -ge 3 ] || { echo "usage: spare_reference.sh SLOW_SPEF DEMO_DIR ROUTER..."; exit 2; }

spef=$1
demo=$2
shift 2
rm -rf "$demo"
mkdir -p "$demo"
missed=0

# FUNCTIONAL CONSTRAINTS
# The project's constraints name a spare flop for core_clk on R38's layout, so the written file must
# count from functional registers alone.
HANDOFF_CONSTRAINTS=constraints/dpc_top_func.sdc HANDOFF_SPEF=$spef HANDOFF_SDC=$demo/dpc_top_func.sdc \
    "$@" scripts/write_handoff_sdc.tcl > "$demo/func.log" 2>&1
status=$?
references=$(grep -o -- '-reference_pin \[get_pins \({[^}]*}\|[^] ]*\)\]' "$demo/dpc_top_func.sdc" 2>/dev/null | sort -u)
if [ $status -eq 0 ] && [ -n "$references" ] && ! grep -q 'get_pins {*spare_' <<< "$references"; then
    echo "passed functional constraints: $(grep -c . <<< "$references") reference registers, none a spare flop"
else
    echo "MISSED functional constraints: exit $status, references: ${references:-none} (see $demo/func.log)"
    missed=$((missed + 1))
fi
grep '^handoff: ' "$demo/func.log"

# SPARE FLOP ALONE
# A clock defined at one spare flop's clock pin reaches no other register, so the nearest register is
# that spare flop and the generator must refuse to write the file.
cat > "$demo/spare_clock.sdc" <<'EOF'
create_clock -name spare_clk -period 1000 [get_pins [get_full_name [lindex [get_cells spare_*_flop] 0]]/CLK]
source /opt/signoff/sdc.tcl
set spare [at_mean_arrival spare_clk]
set_input_delay {*}$spare -max 100 [get_ports dmd_tready]
EOF
HANDOFF_CONSTRAINTS=$demo/spare_clock.sdc HANDOFF_SPEF=$spef HANDOFF_SDC=$demo/spare_clock_handoff.sdc \
    "$@" scripts/write_handoff_sdc.tcl > "$demo/spare_clock.log" 2>&1
status=$?
finding=$(grep -m 1 'every register of spare_clk is a spare flop' "$demo/spare_clock.log")
if [ $status -ne 0 ] && [ -n "$finding" ] && [ ! -e "$demo/spare_clock_handoff.sdc" ]; then
    echo "caught spare flop alone: $finding"
else
    echo "MISSED spare flop alone: exit $status, $(tail -n 1 "$demo/spare_clock.log") (see $demo/spare_clock.log)"
    missed=$((missed + 1))
fi

if [ $missed -ne 0 ]; then
    echo "HANDOFF REFERENCE DEMO FAIL: $missed of 2 cases not as expected"
    exit 1
fi
echo "HANDOFF REFERENCE DEMO PASS: 2 cases"
