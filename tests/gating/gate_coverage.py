#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import NetlistError, clock_path, is_clock_gate, is_flop, load, through_pin


# Constant that a gate's enable traces back to through buffers, or None
def enable_constant(module, gate):
    net = module.instances[gate][1].get("ENA")
    for _ in range(64):
        driver = module.drivers.get(net)
        if driver is None or driver[0] == "":
            return None
        cell, pins = module.instances[driver[0]]
        if cell.startswith("TIEHI"):
            return 1
        if cell.startswith("TIELO"):
            return 0
        passed, inverts = through_pin(cell)
        if passed is None or inverts:
            return None
        net = pins.get(passed)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--gate", required=True, help="instance of the region's gate")
    parser.add_argument("--exempt", required=True, help="instance of the unit on always-enabled gates")
    parser.add_argument("--first", action="store_true", help="the region's gate must be the first cell on the clock port")
    args = parser.parse_args()

    for path in [args.netlist] + args.lef:
        if not os.path.isfile(path):
            sys.exit("GATING FAIL: missing %s" % path)
    try:
        modules, top = load([args.netlist], args.lef)
    except NetlistError as error:
        sys.exit("GATING FAIL: %s" % error)
    module = modules[top]

    # GATES
    gates = {name: cell for name, (cell, _) in module.instances.items() if is_clock_gate(cell)}
    region = [name for name in gates if name == args.gate or name.startswith(args.gate + ".")]
    if len(region) != 1:
        sys.exit("GATING FAIL: %d clock gates match %s" % (len(region), args.gate))
    region = region[0]
    failures = []
    if enable_constant(module, region) is not None:
        failures.append("region gate %s has a constant enable" % region)
    always_enabled = {name for name in gates if enable_constant(module, name) == 1}
    if args.first and module.instances[region][1].get("CLK") != args.clock:
        failures.append("%s is not the first cell on %s" % (region, args.clock))

    # FLOPS
    counts = collections.Counter()
    for name, (cell, _) in sorted(module.instances.items()):
        if not is_flop(cell):
            continue
        root, path = clock_path(module, name)
        if root is None:
            failures.append("%s: clock traces to no port" % name)
            continue
        if root != args.clock:
            continue
        exempt = name.startswith(args.exempt + ".")
        if exempt:
            good = len(path) == 1 and path[0] in always_enabled
            counts["exempt"] += 1
        else:
            good = path == [region]
            counts["gated"] += 1
        if not good:
            through = " and ".join(path) if path else "no gate"
            failures.append("%s: clocked through %s" % (name, through))

    print("%s: %d %s flops behind %s, %d of %s on always-enabled gates (%s)" % (
        top, counts["gated"], args.clock, region, counts["exempt"], args.exempt,
        ", ".join(sorted(always_enabled)) or "none"))
    if counts["gated"] == 0:
        failures.append("no %s flop outside %s" % (args.clock, args.exempt))
    if counts["exempt"] == 0:
        failures.append("no %s flop in %s" % (args.clock, args.exempt))
    for failure in failures[:30]:
        print("  %s" % failure)
    if failures:
        sys.exit("GATING FAIL: %d findings on %s" % (len(failures), top))
    print("GATING PASS: %s" % top)


if __name__ == "__main__":
    main()
