#!/usr/bin/env python3
import argparse
import fnmatch
import os
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "scan"))

from edit_netlist import EditError, copy_instance, edit_instance, gate_memories, pin_net
from netlist import NetlistError, clock_path, is_clock_gate, is_flop, load


def run_check(netlist, check_args):
    result = subprocess.run([sys.executable, os.path.join(here, "gate_coverage.py"), "--netlist", netlist] + check_args,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--exempt", required=True)
    parser.add_argument("--exempt-spare", action="append", default=[])
    parser.add_argument("--first", action="store_true")
    parser.add_argument("--memory")
    parser.add_argument("--memory-gate", default="ICGx8DC_ASAP7_75t_L", help="cell of the SRAM gates added for the test")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--cases", default="fine", help="fine, sram or both, comma-separated")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    check_args = ["--lef"] + args.lef + ["--gate", args.gate, "--exempt", args.exempt, "--clock", args.clock]
    for pattern in args.exempt_spare:
        check_args += ["--exempt-spare", pattern]
    if args.first:
        check_args.append("--first")
    if args.memory:
        check_args += ["--memory", args.memory]
    os.makedirs(args.work, exist_ok=True)

    # TARGETS
    # The first fine gate below the regional gate and the first flop behind it.
    try:
        modules, top = load([args.netlist], args.lef)
    except NetlistError as error:
        sys.exit("GATING DEMO FAIL: %s" % error)
    module = modules[top]
    region = [name for name, (cell, _) in module.instances.items()
              if is_clock_gate(cell) and (name == args.gate or name.startswith(args.gate + "."))]
    if len(region) != 1:
        sys.exit("GATING DEMO FAIL: %d gates match %s" % (len(region), args.gate))
    region = region[0]
    fine = None
    flop = None
    for name, (cell, _) in sorted(module.instances.items()):
        if not is_flop(cell):
            continue
        root, path = clock_path(module, name)
        if root == args.clock and len(path) > 1 and path[-1] == region:
            fine, flop = path[0], name
            break
    plain_flop = next((name for name, (cell, _) in sorted(module.instances.items())
                       if is_flop(cell) and clock_path(module, name)[1] == [region]), None)

    with open(args.netlist) as handle:
        text = handle.read()
    mutants = []
    try:
        scan_enable = pin_net(text, region, "SE")
        if fine and "fine" in args.cases:
            mutants += [
                ("fine gate clocked from the port", edit_instance(text, fine, connect=[("CLK", args.clock)]),
                 "clock gate %s is outside the tree" % fine),
                ("fine gate test enable tied low", edit_instance(text, fine, connect=[("SE", "1'b0")]),
                 "clock gate %s: test enable from constant" % fine),
                ("fine gate that clocks nothing", copy_instance(text, fine, "demo_gate", [("GCLK", "demo_gate_clock")]),
                 "clock gate demo_gate drives no flop"),
            ]
        if plain_flop:
            mutants.append(("flop clocked from the port", edit_instance(text, plain_flop, connect=[("CLK", args.clock)]),
                            "%s: clocked through no gate" % plain_flop))
        # A spare flop beside the always-enabled unit must keep that branch, and one elsewhere must stay
        # behind the regional gate.
        spare_flops = [name for name, (cell, _) in sorted(module.instances.items())
                       if is_flop(cell) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exempt_spare)]
        if args.exempt_spare and not spare_flops:
            sys.exit("GATING DEMO FAIL: no flop matches %s" % " ".join(args.exempt_spare))
        if spare_flops and plain_flop:
            gated_clock = pin_net(text, plain_flop, "CLK")
            mutants.append(("spare flop beside %s on the gated branch" % args.exempt,
                            edit_instance(text, spare_flops[0], connect=[("CLK", gated_clock)]),
                            "%s: clocked through" % spare_flops[0]))
        if "sram" in args.cases:
            if not args.memory:
                sys.exit("GATING DEMO FAIL: the SRAM cases need --memory")
            gated, _, pairs = gate_memories(text, args.memory, args.memory_gate, scan_enable)
            gate_clock = pin_net(gated, pairs[0][1], "GCLK")
            mutants += [
                ("SRAM gates in place of the leaf buffers", gated, None),
                ("SRAM gate that also clocks a flop", edit_instance(gated, plain_flop, connect=[("CLK", gate_clock)]),
                 "SRAM gate %s drives 1 SRAM clock pins and 1 flops" % pairs[0][1]),
            ]
    except EditError as error:
        sys.exit("GATING DEMO FAIL: %s" % error)
    missed = 0
    if not fine and "fine" in args.cases:
        print("MISSED no fine gate below %s, so its cases cannot be made" % region)
        missed = 1

    # RUNS
    # Each finding must be missing on the unchanged netlist and present on its mutant. A mutant without
    # a finding is a copy that the check must pass.
    status, baseline = run_check(args.netlist, check_args)
    print("unchanged netlist: %s" % baseline.strip().splitlines()[-1])
    for number, (title, mutant, finding) in enumerate(mutants):
        path = os.path.join(args.work, "mutant%d.v" % number)
        with open(path, "w") as handle:
            handle.write(mutant)
        status, output = run_check(path, check_args)
        lines = output.strip().splitlines()
        if finding is None:
            caught = status == 0
            shown = lines[-1]
        else:
            found = [line.strip() for line in lines if finding in line]
            caught = status != 0 and found and finding not in baseline
            shown = found[0] if found else lines[-1]
        print("%s %s: %s" % ("caught" if caught and finding else "passed" if caught else "MISSED", title, shown))
        if finding is not None and lines[-1].startswith("GATING FAIL"):
            print("    %s" % lines[-1])
        missed += 0 if caught else 1
    if missed:
        sys.exit("GATING DEMO FAIL: %d of %d cases not as expected" % (missed, len(mutants)))
    print("GATING DEMO PASS: %d cases on %s" % (len(mutants), top))


if __name__ == "__main__":
    main()
