#!/bin/sh
# usage: tools/eqcheck_job.sh TOP SOURCES.f NETLIST STAGES FOLDER
set -eu
top=$1
sources=$2
netlist=$3
stages=$4
folder=$5

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$folder/in"
folder=$(realpath "$folder")
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
    libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done

# REFERENCE
# The RTL ties scan_out low and the chains drive it in the netlist, so both designs lose the port.
lib_args=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
done
gatesyn ref --top "$top" $lib_args --remove-port scan_out --threads "$THREADS" \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $(cat "$sources")

python3 - "$netlist" "$folder/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('no scan_out port in the netlist')
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
if count != 1:
    sys.exit('no scan_out declaration in the netlist')
open(sys.argv[2], 'w').write(text)
PY

# An x in the RTL (a read past an array's end, a missing default) may take any value in the netlist. The
# job then lets it, and says so.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
    echo "eqcheck job: the findings above put golden_x at dont_care"
    golden_x=dont_care
fi

rm -rf "$folder/in/stages"
cp -r "$stages" "$folder/in/stages"

# JOB
# Three asynchronous clocks: the control rule is off, so glitches and crossings are left to the crossing
# check. scan_en at 0 is the functional mode.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    first=1
    for lib in $libs; do
        [ $first = 1 ] || printf ", "
        printf "'%s'" "$lib"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'fh_clk', 'ring_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
