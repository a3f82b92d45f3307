#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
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
    parser.add_argument("--spare", action="append", default=[])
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
    for pattern in args.spare:
        check_args += ["--spare", pattern]
    if args.first:
        check_args.append("--first")
    if args.memory:
        check_args += ["--memory", args.memory]
    os.makedirs(args.work, exist_ok=True)

    # TARGETS
    # The first fine gate below the regional gate, a flop behind it, a flop behind the regional gate alone
    # and a spare flop there.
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

    def is_spare(name, patterns):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    paths = {name: clock_path(module, name) for name, (cell, _) in sorted(module.instances.items()) if is_flop(cell)}
    fine = None
    flop = None
    for name, (root, path) in paths.items():
        if root == args.clock and len(path) > 1 and path[-1] == region:
            fine, flop = path[0], name
            break
    behind_fine = sum(1 for root, path in paths.values() if fine in path)
    plain_flop = next((name for name, (_, path) in paths.items()
                       if path == [region] and not is_spare(name, args.spare + args.exempt_spare)), None)
    plain_spare = next((name for name, (_, path) in paths.items()
                        if path == [region] and is_spare(name, args.spare) and not is_spare(name, args.exempt_spare)),
                       None)
    exempt_flops = [name for name, (root, _) in paths.items() if root == args.clock
                    and name.startswith(args.exempt + ".") and not is_spare(name, args.exempt_spare)]
    exempt_flop = exempt_flops[0] if exempt_flops else None
    # At the top the gate enable registers hang on always-enabled gates of their own.
    own_branch = next((name for name in exempt_flops if paths[name][1] != paths[exempt_flop][1]), None)

    # A flop moved off a gate that clocks nothing else leaves that gate with no flop, a second finding.
    def emptied(name):
        path = paths[name][1]
        return int(bool(path) and sum(1 for _, other in paths.values() if other and other[0] == path[0]) == 1)

    # Each case is a copy of the netlist, the finding that it must give and how many findings it gives in
    # all. A case without a finding is a copy that the check must pass.
    with open(args.netlist) as handle:
        text = handle.read()
    mutants = []
    try:
        scan_enable = pin_net(text, region, "SE")
        if fine and "fine" in args.cases:
            fine_clock = pin_net(text, flop, "CLK")
            mutants += [
                ("fine gate clocked from the port", edit_instance(text, fine, connect=[("CLK", args.clock)]),
                 "clock gate %s is outside the tree" % fine, 1 + behind_fine),
                ("fine gate test enable tied low", edit_instance(text, fine, connect=[("SE", "1'b0")]),
                 "clock gate %s: test enable from constant" % fine, 1),
                ("fine gate test enable from a flop", edit_instance(text, fine, connect=[("SE", pin_net(text, flop, "QN"))]),
                 "clock gate %s: test enable from %s" % (fine, flop), 1),
                ("fine gate that clocks nothing", copy_instance(text, fine, "demo_gate", [("GCLK", "demo_gate_clock")]),
                 "clock gate demo_gate drives no flop", 1),
            ]
            if exempt_flop:
                mutants.append(("flop of %s behind a fine gate" % args.exempt,
                                edit_instance(text, exempt_flop, connect=[("CLK", fine_clock)]),
                                "flop %s: clocked through %s" % (exempt_flop, fine), 1 + emptied(exempt_flop)))
            if args.spare:
                if not plain_spare:
                    sys.exit("GATING DEMO FAIL: no flop matches %s behind %s alone" % (" ".join(args.spare), region))
                mutants.append(("spare flop behind a fine gate", edit_instance(text, plain_spare, connect=[("CLK", fine_clock)]),
                                "spare flop %s: behind fine gate %s" % (plain_spare, fine), 1 + emptied(plain_spare)))
        if plain_flop:
            mutants.append(("flop clocked from the port", edit_instance(text, plain_flop, connect=[("CLK", args.clock)]),
                            "%s: clocked through no gate" % plain_flop, 1 + emptied(plain_flop)))
        # A spare flop beside the always-enabled unit must keep that branch, and one elsewhere must stay
        # behind the regional gate.
        spare_flops = [name for name in paths if is_spare(name, args.exempt_spare)]
        if args.exempt_spare and not spare_flops:
            sys.exit("GATING DEMO FAIL: no flop matches %s" % " ".join(args.exempt_spare))
        if own_branch and plain_flop:
            mutants.append(("flop of %s on an always-enabled gate of its own moved to the gated branch" % args.exempt,
                            edit_instance(text, own_branch, connect=[("CLK", pin_net(text, plain_flop, "CLK"))]),
                            "flop %s: clocked through %s" % (own_branch, region), 1 + emptied(own_branch)))
        if spare_flops and plain_flop:
            gated_clock = pin_net(text, plain_flop, "CLK")
            mutants.append(("spare flop beside %s on the gated branch" % args.exempt,
                            edit_instance(text, spare_flops[0], connect=[("CLK", gated_clock)]),
                            "%s: clocked through" % spare_flops[0], 1 + emptied(spare_flops[0])))
        if "sram" in args.cases:
            if not args.memory:
                sys.exit("GATING DEMO FAIL: the SRAM cases need --memory")
            gated, _, pairs = gate_memories(text, args.memory, args.memory_gate, scan_enable)
            gate_clock = pin_net(gated, pairs[0][1], "GCLK")
            mutants += [
                ("SRAM gates in place of the leaf buffers", gated, None, 0),
                ("SRAM gate that also clocks a flop", edit_instance(gated, plain_flop, connect=[("CLK", gate_clock)]),
                 "SRAM gate %s drives 1 SRAM clock pins and 1 flops" % pairs[0][1], 1),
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
    for number, (title, mutant, finding, expected) in enumerate(mutants):
        path = os.path.join(args.work, "mutant%d.v" % number)
        with open(path, "w") as handle:
            handle.write(mutant)
        status, output = run_check(path, check_args)
        lines = output.strip().splitlines()
        total = re.search(r"^GATING FAIL: (\d+) findings", lines[-1])
        total = int(total.group(1)) if total else 0
        if finding is None:
            caught = status == 0
            shown = lines[-1]
        else:
            found = [line.strip() for line in lines if finding in line]
            caught = status != 0 and found and finding not in baseline and total == expected
            shown = found[0] if found else lines[-1]
        print("%s %s: %s" % ("caught" if caught and finding else "passed" if caught else "MISSED", title, shown))
        if finding is not None and lines[-1].startswith("GATING FAIL"):
            print("    %s, %d expected" % (lines[-1], expected))
        missed += 0 if caught else 1
    if missed:
        sys.exit("GATING DEMO FAIL: %d of %d cases not as expected" % (missed, len(mutants)))
    print("GATING DEMO PASS: %d cases on %s" % (len(mutants), top))


if __name__ == "__main__":
    main()
