#!/bin/bash
set -u -o pipefail
[ $# -ge 3 ] || { echo "usage: break_view.sh HANDOFF_DIR DEMO_DIR CHECK_COMMAND..."; exit 2; }

handoff=$1
demo=$2
shift 2
views=$demo/views

rm -rf "$demo"
mkdir -p "$views"
for file in "$handoff"/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$views/"
done
for name in dpc_top.lef dpc_site_slow.spef dpc_top_func.sdc; do
    [ -e "$views/$name" ] || { echo "break_view: no $name in $handoff"; exit 1; }
    rm "$views/$name"
done

# BROKEN VIEWS
# The LEF loses the pin dmd_tvalid.
awk '$1 == "PIN" && $2 == "dmd_tvalid" { skip = 1 } !skip { print } skip && $1 == "END" && $2 == "dmd_tvalid" { skip = 0 }' \
    "$handoff/dpc_top.lef" > "$views/dpc_top.lef"

# The partition's slow SPEF loses its first net that has a load.
awk -v record="$demo/dropped_net" '
    /^\*D_NET / { inside = 1; block = $0 "\n"; ends = 0; net = $2; next }
    inside {
        block = block $0 "\n"
        if ($1 == "*I" || $1 == "*P") ends++
        if ($1 == "*END") {
            inside = 0
            if (!dropped && ends > 1) { dropped = 1; print net > record } else { printf "%s", block }
        }
        next
    }
    { print }' "$handoff/dpc_site_slow.spef" > "$views/dpc_site_slow.spef"
net=$(cat "$demo/dropped_net")
name=$(awk -v key="$net" '$1 == key { print $2; exit }' "$handoff/dpc_site_slow.spef")

# The functional SDC names a port that the block does not have.
sed '0,/\[get_ports dmd_tready\]/s//[get_ports dmd_ready]/' "$handoff/dpc_top_func.sdc" > "$views/dpc_top_func.sdc"

echo "break_view: dpc_top.lef without pin dmd_tvalid"
echo "break_view: dpc_site_slow.spef without net $net ($name)"
echo "break_view: dpc_top_func.sdc with port dmd_ready for dmd_tready"
diff "$handoff/dpc_top_func.sdc" "$views/dpc_top_func.sdc"
echo "break_view: $* --handoff $views --work $demo/check"

# CHECK
"$@" --handoff "$views" --work "$demo/check" | tee "$demo/check.log"
status=$?
echo "break_view: the check exited with $status"

expected="LEF against GDS|dpc_site_slow.spef|dpc_top_func.sdc"
failed=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$demo/check.log" | sort | paste -sd '|')
wanted=$(echo "$expected" | tr '|' '\n' | sort | paste -sd '|')
if [ "$status" -ne 0 ] && [ "$failed" = "$wanted" ]; then
    echo "break_view: the check failed on exactly the three broken views"
    exit 0
fi
echo "break_view: the check failed on '$failed', expected '$wanted' and a non-zero exit"
exit 1
