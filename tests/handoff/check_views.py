import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--partition-views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--sta", default="sta")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

TOP = "dpc_top"
PARTITION = "dpc_site"
SRAM = "fakeram_256x128"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GDS_METAL = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
LABEL_DATATYPE = 2
DIE_AREA = (235, 0)

os.makedirs(args.work, exist_ok=True)
results = []


def view(name):
    return os.path.join(args.handoff, name)


def report(name, passed, detail):
    results.append((name, passed))
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)


def missing(*paths):
    return [path for path in paths if not os.path.isfile(path)]


# LEF AND GDS
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError("no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        rects = [tuple(float(word) for word in found.split())
                 for found in re.findall(r"^\s*RECT\s+([-\d.\s]+?)\s*;", pin.group(2), re.M)]
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M) if obstruction else []
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, layers


def check_abstract():
    lef_path, gds_path = view(TOP + ".lef"), view(TOP + ".gds")
    absent = missing(lef_path, gds_path)
    if absent:
        report("LEF and GDS", False, "missing %s" % ", ".join(absent))
        return
    try:
        import klayout.db as db
    except ImportError as error:
        report("LEF and GDS", False, "klayout module not found (%s); run with the KLAYOUT_PYTHON interpreter" % error)
        return

    try:
        name, (width, height), pins, obstructed = read_lef(lef_path)
    except ValueError as error:
        report(TOP + ".lef", False, "unreadable: %s" % error)
        return
    problems = []
    if name != TOP:
        problems.append("macro %s" % name)
    off_edge = []
    for pin, (use, rects) in sorted(pins.items()):
        if not rects:
            problems.append("pin %s has no shape" % pin)
        elif use == "SIGNAL" and not any(x1 <= 0 or y1 <= 0 or abs(x2 - width) < 1e-3 or abs(y2 - height) < 1e-3
                                         for x1, y1, x2, y2 in rects):
            off_edge.append(pin)
    if off_edge:
        problems.append("%d signal pins off the edge, such as %s" % (len(off_edge), ", ".join(off_edge[:3])))
    unblocked = [layer for layer in ROUTING_LAYERS if layer not in obstructed]
    if unblocked:
        problems.append("no obstruction on %s" % ", ".join(unblocked))
    signals = sum(1 for use, rects in pins.values() if use == "SIGNAL")
    report(TOP + ".lef", not problems, "; ".join(problems) if problems else
           "%d pins, %d signal pins on the edge, obstructions on M1 to M7" % (len(pins), signals))

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        report(TOP + ".gds", False, "unreadable: %s" % error)
        return
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != TOP:
        report(TOP + ".gds", False, "top cells %s" % ", ".join(cell.name for cell in tops))
        return
    top = tops[0]
    problems = []
    for cell_name, count in ((PARTITION, 4), (SRAM, 12)):
        cell = layout.cell(cell_name)
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == cell_name)
        if cell is None or cell.is_empty():
            problems.append("%s has no layout" % cell_name)
        if placed != count:
            problems.append("%d of %s placed, expected %d" % (placed, cell_name, count))
    die = layout.find_layer(*DIE_AREA)
    if die is None or top.shapes(die).is_empty():
        problems.append("no die area on %d/%d" % DIE_AREA)
        box = None
    else:
        box = top.dbbox_per_layer(die)
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE or info.layer not in GDS_METAL:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    report(TOP + ".gds", not problems, "; ".join(problems) if problems else
           "4 partitions and 12 SRAMs with layout, %d pin labels" % len(labels))

    problems = []
    if box is not None and (abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3 or
                            abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3):
        problems.append("die %s in the GDS, %.3f x %.3f um in the LEF" % (box, width, height))
    only_lef = sorted(set(pins) - labels)
    only_gds = sorted(labels - set(pins))
    if only_lef:
        problems.append("%d pins only in the LEF, such as %s" % (len(only_lef), ", ".join(only_lef[:5])))
    if only_gds:
        problems.append("%d pins only in the GDS, such as %s" % (len(only_gds), ", ".join(only_gds[:5])))
    if box is None:
        problems.append("no die size in the GDS")
    report("LEF against GDS", not problems, "; ".join(problems) if problems else
           "die %.3f x %.3f um and %d pin names alike" % (width, height, len(pins)))


# STA SESSIONS
def kit_libraries(process):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += [os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_%s_%s_%s_nldm_%s" % (kind, vt, process, date))
                  for kind, date in (("SIMPLE", "211120.lib.gz"), ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"),
                                     ("INVBUF", "220122.lib.gz"), ("SEQ", "220123.lib"))]
    return files


def tcl_list(paths):
    return " ".join("{%s}" % path for path in paths)


# The kit's own libraries are read before the marker, and their lint is not the hand-off's.
LIBRARIES = """suppress_msg 1212
foreach library [list %s] { read_liberty $library }
puts "PHASE design"
"""

NETLIST = """read_verilog {%s}
link_design %s
"""

SPEF = """read_spef {%s}
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
foreach line [split $text "\\n"] {
    if {[regexp {^Found (\\d+) unannotated drivers} $line -> count]} { set section unannotated; puts "CHECK unannotated $count"; continue }
    if {[regexp {^Found (\\d+) partially unannotated drivers} $line -> count]} { set section partial; puts "CHECK partial $count"; continue }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        puts "CHECK unknown $name"
        continue
    }
    set ends 1
    if {$net ni {"" NULL}} {
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    puts "CHECK $section-[expr {$ends > 1 ? "loaded" : "dangling"}] $name"
}
puts "CHECK nets [llength [get_nets *]]"
"""

LIBERTY = """read_liberty {%s}
read_verilog {%s}
link_design handoff_wrapper
set cell [get_cells u_block]
puts "CHECK library_cells [llength [get_lib_cells */%s]]"
puts "CHECK pins [llength [get_pins -of_objects $cell]]"
puts "CHECK ports [llength [get_ports *]]"
puts "CHECK arcs [llength [[lindex [get_lib_cells */%s] 0] timing_arc_sets]]"
"""

SDC = """read_sdc {%s}
puts "CHECK clocks [llength [all_clocks]]"
report_worst_slack -max
report_worst_slack -min
"""


def run_sta(name, script):
    path = os.path.join(args.work, name + ".tcl")
    log = os.path.join(args.work, name + ".log")
    with open(path, "w") as stream:
        stream.write(script + 'puts "PHASE done"\n')
    try:
        process = subprocess.run([args.sta, "-no_splash", "-exit", path], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, "STA did not run: %s" % error
    open(log, "w").write(process.stdout)
    lines = process.stdout.splitlines()
    if process.returncode != 0 or "PHASE done" not in lines:
        tail = [line for line in lines if line.startswith(("Error", "[ERROR"))][-1:] or lines[-1:]
        return None, "STA ended with %d before the end of the check (%s; log %s)" % (process.returncode, " ".join(tail), log)
    if "PHASE design" not in lines:
        return None, "no design phase in %s" % log
    design = lines[lines.index("PHASE design"):]
    warnings = [line for line in design if re.match(r"^(Warning|Error|\[WARNING|\[ERROR)", line)]
    facts = {}
    for line in design:
        if line.startswith("CHECK "):
            words = line.split(None, 2)
            facts.setdefault(words[1], []).append(words[2] if len(words) > 2 else "")
    return (warnings, facts), log


def count(facts, key):
    return int(facts[key][0]) if key in facts else None


def judge_spef(level, corner):
    name = "%s_%s.spef" % (level, corner)
    netlist = view(level + ".v")
    libraries = kit_libraries(CORNERS[corner])
    if level == TOP:
        libraries += [os.path.join(args.platform, "lib", "NLDM", SRAM + ".lib"),
                      os.path.join(args.partition_views, "%s_%s.lib" % (PARTITION, corner))]
    absent = missing(view(name), netlist, *libraries)
    if absent:
        return name, False, "missing %s" % ", ".join(absent)
    outcome, log = run_sta("spef_%s_%s" % (level, corner),
                           LIBRARIES % tcl_list(libraries) + NETLIST % (netlist, level) + SPEF % view(name))
    if outcome is None:
        return name, False, log
    warnings, facts = outcome
    unannotated, partial, nets = count(facts, "unannotated"), count(facts, "partial"), count(facts, "nets")
    if unannotated is None or partial is None or nets is None:
        return name, False, "no annotation report in %s" % log
    loaded = facts.get("unannotated-loaded", []) + facts.get("partial-loaded", []) + facts.get("partial-dangling", [])
    unknown = facts.get("unknown", [])
    dangling = facts.get("unannotated-dangling", [])
    listed = len(loaded) + len(unknown) + len(dangling)
    problems = []
    if warnings:
        problems.append("%d warnings, such as: %s" % (len(warnings), warnings[0]))
    if listed != unannotated + partial:
        problems.append("the report counts %d drivers and lists %d" % (unannotated + partial, listed))
    if loaded:
        problems.append("%d drivers with loads not annotated, such as %s" % (len(loaded), ", ".join(loaded[:3])))
    if unknown:
        problems.append("%d listed drivers not found, such as %s" % (len(unknown), ", ".join(unknown[:3])))
    detail = "%d nets of %s.v, every driver with a load annotated" % (nets, level)
    if dangling:
        detail += "; %d drivers have no load and no wire, such as %s" % (len(dangling), dangling[0])
    return name, not problems, "; ".join(problems) if problems else detail


def port_declarations(netlist):
    text = open(netlist).read()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % TOP, text, re.M | re.S)
    if not module:
        raise ValueError("no module %s" % TOP)
    return re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", module.group(1), re.M)


def judge_liberty(corner):
    name = "%s_%s.lib" % (TOP, corner)
    netlist = view(TOP + ".v")
    absent = missing(view(name), netlist)
    if absent:
        return name, False, "missing %s" % ", ".join(absent)
    try:
        ports = port_declarations(netlist)
    except ValueError as error:
        return name, False, "netlist unreadable: %s" % error
    wrapper = os.path.join(args.work, "wrapper_%s.v" % corner)
    bits = 0
    with open(wrapper, "w") as stream:
        stream.write("module handoff_wrapper (%s);\n" % ", ".join(port for _, _, port in ports))
        for direction, width, port in ports:
            stream.write("  %s %s%s;\n" % (direction, width or "", port))
            found = re.match(r"\[(\d+):(\d+)\]", width or "")
            bits += abs(int(found.group(1)) - int(found.group(2))) + 1 if found else 1
        stream.write("  %s u_block (%s);\nendmodule\n" % (TOP, ", ".join(".%s(%s)" % (port, port) for _, _, port in ports)))
    outcome, log = run_sta("liberty_%s" % corner, LIBRARIES % "" + LIBERTY % (view(name), wrapper, TOP, TOP))
    if outcome is None:
        return name, False, log
    warnings, facts = outcome
    cells, pins, arcs = count(facts, "library_cells"), count(facts, "pins"), count(facts, "arcs")
    problems = []
    if warnings:
        problems.append("%d warnings, such as: %s" % (len(warnings), warnings[0]))
    if cells != 1:
        problems.append("%s cells named %s" % (cells, TOP))
    if pins != bits:
        problems.append("%s pins on the model against %d port bits of %s.v" % (pins, bits, TOP))
    if not arcs:
        problems.append("no timing arcs")
    return name, not problems, "; ".join(problems) if problems else \
        "%d pins against the netlist's ports, %d timing arcs" % (pins, arcs)


def judge_sdc(mode):
    name = "%s_%s.sdc" % (TOP, mode)
    netlist = view(TOP + ".v")
    libraries = kit_libraries("SS") + [os.path.join(args.platform, "lib", "NLDM", SRAM + ".lib"),
                                       os.path.join(args.partition_views, "%s_slow.lib" % PARTITION)]
    absent = missing(view(name), netlist, *libraries)
    if absent:
        return name, False, "missing %s" % ", ".join(absent)
    text = re.sub(r"\{[^{}]*\}", "", open(view(name)).read())
    if re.search(r"^\s*(source|set|if|foreach|proc)\s|\$|::env", text, re.M):
        return name, False, "holds Tcl variables, source or env"
    outcome, log = run_sta("sdc_%s" % mode, LIBRARIES % tcl_list(libraries) + NETLIST % (netlist, TOP) + SDC % view(name))
    if outcome is None:
        return name, False, log
    warnings, facts = outcome
    clocks = count(facts, "clocks")
    problems = []
    if warnings:
        problems.append("%d warnings, such as: %s" % (len(warnings), warnings[0]))
    if clocks != 6:
        problems.append("%s clocks" % clocks)
    return name, not problems, "; ".join(problems) if problems else "read on %s.v with 6 clocks and no warning" % TOP


check_abstract()

jobs = [(judge_liberty, (corner,)) for corner in CORNERS]
jobs += [(judge_sdc, (mode,)) for mode in MODES]
jobs += [(judge_spef, (level, corner)) for level in (TOP, PARTITION) for corner in CORNERS]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    futures = [pool.submit(function, *arguments) for function, arguments in jobs]
    for future in futures:
        try:
            name, passed, detail = future.result()
        except Exception as error:
            name, passed, detail = "check", False, "crashed: %r" % error
        report(name, passed, detail)

failed = sum(1 for _, passed in results if not passed)
print("%d passed, %d failed" % (len(results) - failed, failed))
sys.exit(1 if failed else 0)
