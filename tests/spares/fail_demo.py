#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)

from spare_report import (SPARE_NAME, ReportError, Spare, distance, cell_centre, find_register, is_flop,
                          lef_shapes, plain, read_def, read_lef_directions, read_room)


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


def replace_option(arguments, option, value):
    arguments = list(arguments)
    arguments[arguments.index(option) + 1] = value
    return arguments


# DEMONSTRATION PATCH
# For every patch gate of the room table, the nearest free spare of its type and flavour takes all its
# inputs from the first pin's D net and drives every D pin that the gate serves. The function is of no
# interest here, only the connections, which the list describes as the applied gate list does.
def demo_patch(text, layout, shapes, directions, rows):
    lines = []
    gates = {}
    for pin, gate, kind, vt, length in rows:
        gates.setdefault(gate, (kind, vt, length, []))[3].append(pin)
    spares = [Spare(layout, shapes, component, "") for component in sorted(layout.components)
              if SPARE_NAME.match(component) and not is_flop(layout.components[component][0])
              and not re.search(r"_tie_(lo|hi)$", component)]
    taken = set()
    nets = {}
    for gate, (kind, vt, length, pins) in gates.items():
        flops = []
        for pin in pins:
            found = find_register(layout, pin)
            if len(found) != 1 or "D" not in layout.pins.get(found[0], {}):
                raise EditError("no single flop with a D net for %s" % pin)
            flops.append(found[0])
        centre = cell_centre(layout, shapes, flops[0])
        fitting = sorted((distance(centre, spare.centre), spare.name) for spare in spares
                         if spare.type == kind and spare.flavour == vt and spare.name not in taken)
        if not fitting or fitting[0][0] > length:
            raise EditError("no free %s %s within %g um of %s" % (vt, kind, length, plain(flops[0])))
        spare = fitting[0][1]
        taken.add(spare)
        master = layout.components[spare][0]
        source = layout.pins[flops[0]]["D"]
        output = None
        for pin, direction in sorted(directions[master].items()):
            if direction == "input":
                tie = layout.pins[spare][pin]
                text = add_connection(remove_connection(text, tie, spare, pin), source, spare, pin)
                lines.append((gate, "spare", spare, master, pin, source, tie))
            elif direction == "output":
                output = pin
        net = "eco_" + gate
        lines.append((gate, "spare", spare, master, output, net, "-"))
        for flop in flops:
            old = layout.pins[flop]["D"]
            text = remove_connection(text, old, flop, "D")
            lines.append((gate, "rewire", flop, layout.components[flop][0], "D", net, old))
        text = add_net(text, net, [(spare, output)] + [(flop, "D") for flop in flops])
        nets[gate] = (spare, output, net, flops)
    return text, lines, nets


def write_list(path, lines):
    with open(path, "w") as handle:
        handle.write("# Demonstration patch of tests/spares/fail_demo.py\n")
        for line in lines:
            handle.write("\t".join(line) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args, check_args = parser.parse_known_args()
    options = argparse.ArgumentParser()
    options.add_argument("--level", required=True)
    options.add_argument("--patch-room", required=True)
    options = options.parse_known_args(check_args)[0]
    if "--patch" in check_args:
        sys.exit("SPARES DEMO FAIL: the demonstration makes its own applied gate list; give no --patch")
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
        rows = read_room(options.patch_room, options.level)
    except (ReportError, OSError) as error:
        sys.exit("SPARES DEMO FAIL: %s" % error)
    if not rows:
        sys.exit("SPARES DEMO FAIL: no row of level %s in %s" % (options.level, options.patch_room))
    patch_path = os.path.join(args.work, "patch.tsv")
    room_path = os.path.join(args.work, "patch_room.tsv")
    patch_args = check_args + ["--patch", patch_path]
    room_args = replace_option(check_args, "--patch-room", room_path)
    first_pin = rows[0][0]
    try:
        patched, lines, nets = demo_patch(text, layout, shapes, directions, rows)
        if gate in set(line[2] for line in lines):
            raise EditError("the demonstration patch takes %s, the gate of the other cases" % gate)
        write_list(patch_path, lines)
        patch_gate, (spare, spare_output, patch_net, patch_flops) = next(iter(nets.items()))
        with open(options.patch_room) as handle:
            room_text = handle.read()
        with open(room_path, "w") as handle:
            handle.write(room_text.rstrip("\n") + "\n" + "\t".join(
                [options.level, first_pin, "demo_room", rows[0][2], rows[0][3], "0.01"]) + "\n")
        mutants = [
            ("spare gate input off its tie", remove_connection(text, tie_net, gate, gate_input),
             "%s/%s: spare input floats" % (plain(gate), gate_input), check_args),
            ("spare gate output on a functional input",
             add_net(remove_connection(text, layout.pins[victim]["A"], victim, "A"), "demo_spare_output",
                     [(gate, gate_output), (victim, "A")]),
             "%s/%s: spare output has 1 loads" % (plain(gate), gate_output), check_args),
            ("spare flop output with a functional load",
             add_connection(remove_connection(text, layout.pins[second]["A"], second, "A"), flop_out, second, "A"),
             "%s/QN: load %s/A outside the scan path" % (plain(flop), plain(second)), check_args),
            ("cluster without its TIEHI",
             remove_component(remove_connection(text, tie_hi_net, tie_hi, "H") if tie_hi_net else text, tie_hi),
             "%s: 1 TIELO and 0 TIEHI cells" % cluster, check_args),
            ("room shortage (a table row that no spare meets)", text,
             "room short at %s: no free %s %s within 0.01 um" % (first_pin, rows[0][3], rows[0][2]), room_args),
            ("unlisted loaded spare beside the patch",
             add_net(remove_connection(patched, layout.pins[victim]["A"], victim, "A"), "demo_spare_output",
                     [(gate, gate_output), (victim, "A")]),
             "%s/%s: spare output has 1 loads" % (plain(gate), gate_output), patch_args),
            ("patched net with a load that the list does not name",
             add_connection(remove_connection(patched, layout.pins[second]["A"], second, "A"), patch_net, second, "A"),
             "%s/%s: taken spare drives net %s, which reaches %s/A, not in the list" % (
                 plain(spare), spare_output, patch_net, plain(second)), patch_args),
            ("listed connection missing",
             add_connection(remove_connection(patched, patch_net, patch_flops[0], "D"),
                            layout.pins[patch_flops[0]]["D"], patch_flops[0], "D"),
             "%s/D: on net %s, listed on %s" % (plain(patch_flops[0]), plain(layout.pins[patch_flops[0]]["D"]), patch_net),
             patch_args),
        ]
    except EditError as error:
        sys.exit("SPARES DEMO FAIL: %s" % error)
    patched_path = os.path.join(args.work, "patched.def")
    with open(patched_path, "w") as handle:
        handle.write(patched)

    # RUNS
    # The unchanged DEF must pass, and each copy must fail with its own finding, which the unchanged
    # DEF's report must not hold.
    missed = 0
    baselines = ""
    for title, path, arguments in (("unchanged DEF", args.def_path, check_args),
                                   ("demonstration patch as listed", patched_path, patch_args)):
        status, baseline = run_check(path, arguments)
        lines = baseline.strip().splitlines() or ["(no output)"]
        passed = status == 0 and lines[-1].startswith("SPARES PASS")
        print("%s %s: %s" % ("passed" if passed else "MISSED", title, lines[-1]))
        missed += 0 if passed else 1
        baselines += baseline
    baseline = baselines
    for number, (title, mutant, finding, arguments) in enumerate(mutants):
        path = os.path.join(args.work, "mutant%d.def" % number)
        with open(path, "w") as handle:
            handle.write(mutant)
        status, output = run_check(path, arguments)
        lines = output.strip().splitlines() or ["(no output)"]
        found = [line.strip() for line in lines if finding in line]
        caught = status != 0 and lines[-1].startswith("SPARES FAIL") and found and finding not in baseline
        print("%s %s: %s" % ("caught" if caught else "MISSED", title, found[0] if found else lines[-1]))
        missed += 0 if caught else 1
    if missed:
        sys.exit("SPARES DEMO FAIL: %d of %d cases not as expected" % (missed, len(mutants) + 2))
    print("SPARES DEMO PASS: %d cases, the unchanged DEF and the demonstration patch on %s" % (len(mutants), layout.design))


if __name__ == "__main__":
    main()
