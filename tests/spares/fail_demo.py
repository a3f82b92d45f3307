#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)

from spare_report import SPARE_NAME, ReportError, is_flop, lef_shapes, plain, read_def, read_lef_directions


class EditError(Exception):
    pass


def run_check(path, check_args):
    result = subprocess.run([sys.executable, os.path.join(here, "spare_report.py"), "--def", path] + check_args,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# DEF EDITS
def nets_span(text):
    start = re.search(r"^\s*NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+NETS\b", text, re.M)
    if not start or not end:
        raise EditError("no NETS section")
    return start, end


def net_statement(text, net):
    start, end = nets_span(text)
    match = re.compile(r"^\s*-\s+%s\s[^;]*;" % re.escape(net), re.M).search(text, start.end(), end.start())
    if not match:
        raise EditError("no net %s" % net)
    return match


def remove_connection(text, net, component, pin):
    match = net_statement(text, net)
    statement, count = re.subn(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(component), re.escape(pin)), "", match.group(0), 1)
    if count != 1:
        raise EditError("net %s does not reach %s %s" % (net, component, pin))
    return text[:match.start()] + statement + text[match.end():]


def add_connection(text, net, component, pin):
    match = net_statement(text, net)
    statement = re.sub(r"^(\s*-\s+\S+)", r"\1 ( %s %s )" % (component.replace("\\", "\\\\"), pin), match.group(0), 1)
    return text[:match.start()] + statement + text[match.end():]


def add_net(text, net, connections):
    start, end = nets_span(text)
    count = int(re.search(r"\d+", start.group(0)).group(0))
    line = "    - %s %s + USE SIGNAL ;\n" % (net, " ".join("( %s %s )" % pair for pair in connections))
    text = text[:end.start()] + line + text[end.start():]
    return text[:start.start()] + re.sub(r"\d+", str(count + 1), start.group(0), 1) + text[start.end():]


def remove_component(text, component):
    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not start:
        raise EditError("no COMPONENTS section")
    match = re.compile(r"^\s*-\s+%s\s[^;]*;\n?" % re.escape(component), re.M).search(text, start.end())
    if not match:
        raise EditError("no component %s" % component)
    text = text[:match.start()] + text[match.end():]
    count = int(start.group(1))
    return text[:start.start()] + start.group(0).replace(str(count), str(count - 1), 1) + text[start.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args, check_args = parser.parse_known_args()
    check_args = ["--lef"] + args.lef + check_args
    os.makedirs(args.work, exist_ok=True)

    # TARGETS
    # The first cluster beside the control logic, its first gate and its flop, and two functional
    # inverters with their inputs on nets.
    try:
        layout = read_def(args.def_path)
        directions = read_lef_directions(args.lef)
        shapes = lef_shapes(args.lef)
    except (ReportError, OSError) as error:
        sys.exit("SPARES DEMO FAIL: %s" % error)
    clusters = {}
    for component in layout.components:
        match = SPARE_NAME.match(component)
        if match:
            clusters.setdefault(match.group(1), []).append(component)
    names = sorted(clusters, key=lambda name: ("_grid_" in name, name))
    if not names:
        sys.exit("SPARES DEMO FAIL: no spare cluster in %s" % args.def_path)
    cluster = names[0]
    gate = cluster + "_1"
    flop = cluster + "_flop"
    tie_hi = cluster + "_tie_hi"
    for component in (gate, flop, tie_hi):
        if component not in layout.components:
            sys.exit("SPARES DEMO FAIL: no %s in %s" % (component, args.def_path))
    gate_pins = layout.pins.get(gate, {})
    master = layout.components[gate][0]
    gate_input = next((pin for pin in sorted(directions.get(master, {}))
                       if directions[master][pin] == "input" and pin in gate_pins), None)
    gate_output = next((pin for pin in sorted(directions.get(master, {})) if directions[master][pin] == "output"), None)
    inverters = [component for component, (cell, _, _, _) in sorted(layout.components.items())
                 if not component.startswith("spare_") and re.match(r"^INVx", cell)
                 and shapes.get(cell, ("",))[0] == "CORE" and "A" in layout.pins.get(component, {})]
    victim, second = (inverters + [None, None])[:2]
    flop_out = layout.pins.get(flop, {}).get("QN")
    if not (gate_input and gate_output and victim and second and flop_out) or not is_flop(layout.components[flop][0]):
        sys.exit("SPARES DEMO FAIL: targets not found in %s (gate %s, flop %s, inverters %s %s)" % (
            args.def_path, gate, flop, victim, second))
    tie_net = gate_pins[gate_input]
    tie_hi_net = layout.pins.get(tie_hi, {}).get("H")

    with open(args.def_path) as handle:
        text = handle.read()
    try:
        mutants = [
            ("spare gate input off its tie", remove_connection(text, tie_net, gate, gate_input),
             "%s/%s: spare input floats" % (plain(gate), gate_input)),
            ("spare gate output on a functional input",
             add_net(remove_connection(text, layout.pins[victim]["A"], victim, "A"), "demo_spare_output",
                     [(gate, gate_output), (victim, "A")]),
             "%s/%s: spare output has 1 loads" % (plain(gate), gate_output)),
            ("spare flop output with a functional load",
             add_connection(remove_connection(text, layout.pins[second]["A"], second, "A"), flop_out, second, "A"),
             "%s/QN: load %s/A outside the scan path" % (plain(flop), plain(second))),
            ("cluster without its TIEHI",
             remove_component(remove_connection(text, tie_hi_net, tie_hi, "H") if tie_hi_net else text, tie_hi),
             "%s: 1 TIELO and 0 TIEHI cells" % cluster),
        ]
    except EditError as error:
        sys.exit("SPARES DEMO FAIL: %s" % error)

    # RUNS
    # The unchanged DEF must pass, and each copy must fail with its own finding, which the unchanged
    # DEF's report must not hold.
    status, baseline = run_check(args.def_path, check_args)
    lines = baseline.strip().splitlines() or ["(no output)"]
    missed = 0 if status == 0 and lines[-1].startswith("SPARES PASS") else 1
    print("%s unchanged DEF: %s" % ("passed" if not missed else "MISSED", lines[-1]))
    for number, (title, mutant, finding) in enumerate(mutants):
        path = os.path.join(args.work, "mutant%d.def" % number)
        with open(path, "w") as handle:
            handle.write(mutant)
        status, output = run_check(path, check_args)
        lines = output.strip().splitlines() or ["(no output)"]
        found = [line.strip() for line in lines if finding in line]
        caught = status != 0 and lines[-1].startswith("SPARES FAIL") and found and finding not in baseline
        print("%s %s: %s" % ("caught" if caught else "MISSED", title, found[0] if found else lines[-1]))
        missed += 0 if caught else 1
    if missed:
        sys.exit("SPARES DEMO FAIL: %d of %d cases not as expected" % (missed, len(mutants) + 1))
    print("SPARES DEMO PASS: %d cases and the unchanged DEF on %s" % (len(mutants), layout.design))


if __name__ == "__main__":
    main()
