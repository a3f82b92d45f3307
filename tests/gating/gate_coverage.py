#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import NetlistError, clock_path, is_clock_gate, is_flop, load, through_pin


# Cell and pin that drive a net through buffers and inverters, and whether the path inverts
def source(module, net):
    inverted = False
    for _ in range(256):
        driver = module.drivers.get(net)
        if driver is None:
            return None, net, inverted
        if driver[0] == "":
            return "", driver[1], inverted
        cell, pins = module.instances[driver[0]]
        passed, inverts = through_pin(cell)
        if passed is None:
            return driver[0], cell, inverted
        inverted ^= inverts
        net = pins.get(passed)
    raise NetlistError("net %s loops through buffers" % net)


# Constant that a gate's enable traces back to through buffers, or None
def enable_constant(module, gate):
    instance, cell, inverted = source(module, module.instances[gate][1].get("ENA"))
    if inverted or not instance:
        return None
    if cell.startswith("TIEHI"):
        return 1
    if cell.startswith("TIELO"):
        return 0
    return None


# Port that a gate's test enable comes from, or a description of what drives it instead
def test_enable(module, gate):
    net = module.instances[gate][1].get("SE")
    if net is None:
        return "no connection"
    if net.startswith("1'b"):
        return "constant %s" % net
    instance, what, inverted = source(module, net)
    if instance is None:
        return "undriven net %s" % what
    if instance != "":
        return "%s (%s)" % (instance, what)
    return "inverted port %s" % what if inverted else what


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--gate", required=True, help="instance of the region's gate")
    parser.add_argument("--exempt", required=True, help="instance of the unit on always-enabled gates")
    parser.add_argument("--exempt-spare", action="append", default=[],
                        help="spare flops beside that unit, also on always-enabled gates (a name or a * pattern)")
    parser.add_argument("--spare", action="append", default=[],
                        help="every spare flop (a name or a * pattern); the others sit behind no fine gate")
    parser.add_argument("--first", action="store_true", help="the region's gate must be the first cell on the clock port")
    parser.add_argument("--memory", action="append", default=[], help="SRAM cell, clocked on pin clk")
    args = parser.parse_args()

    for path in [args.netlist] + args.lef:
        if not os.path.isfile(path):
            sys.exit("GATING FAIL: missing %s" % path)
    try:
        modules, top = load([args.netlist], args.lef)
    except NetlistError as error:
        sys.exit("GATING FAIL: %s" % error)
    module = modules[top]

    # REGIONAL GATE
    gates = {name: cell for name, (cell, _) in module.instances.items() if is_clock_gate(cell)}
    region = [name for name in gates if name == args.gate or name.startswith(args.gate + ".")]
    if len(region) != 1:
        sys.exit("GATING FAIL: %d clock gates match %s" % (len(region), args.gate))
    region = region[0]
    failures = []
    if enable_constant(module, region) is not None:
        failures.append("region gate %s has a constant enable" % region)
    if args.first and module.instances[region][1].get("CLK") != args.clock:
        failures.append("%s is not the first cell on %s" % (region, args.clock))
    always_enabled = {name for name in gates if enable_constant(module, name) == 1}

    # GATE CLASSES
    # Below the regional gate every gate is a fine gate, or an always-enabled copy where its enable is
    # tied high. A gate with a live enable anywhere else on the clock would escape the region's gate.
    kind = {}
    branch_of = {}
    for name in sorted(gates):
        root, above = clock_path(module, name)
        branch_of[name] = (root, above[-1] if above else name)
        if root is None:
            failures.append("clock gate %s: clock traces to no port" % name)
            kind[name] = "lost"
        elif name == region:
            kind[name] = "regional"
            if above:
                failures.append("region gate %s is behind %s" % (name, " and ".join(above)))
        elif root != args.clock:
            kind[name] = "fine"
        elif region in above:
            kind[name] = "copy" if name in always_enabled else "fine"
        elif name in always_enabled and all(gate in always_enabled for gate in above):
            kind[name] = "always" if not above else "copy"
        else:
            kind[name] = "outside"
            through = "through " + " and ".join(above) if above else "straight from the port"
            failures.append("clock gate %s is outside the tree of %s (%s %s)" % (name, region, root, through))

    for name in sorted(gates):
        enable = test_enable(module, name)
        if enable != args.scan_enable:
            failures.append("clock gate %s: test enable from %s, not %s" % (name, enable, args.scan_enable))

    # SINKS
    sinks = []
    for name, (cell, _) in sorted(module.instances.items()):
        if is_flop(cell):
            sinks.append((name, "CLK", False))
        elif any(cell == memory for memory in args.memory):
            sinks.append((name, "clk", True))
    if args.memory and not any(is_memory for _, _, is_memory in sinks):
        failures.append("no instance of %s" % " or ".join(args.memory))

    spares_seen = set()
    behind = collections.defaultdict(lambda: [0, 0])
    rows = collections.OrderedDict()
    counts = collections.Counter()
    for name, pin, is_memory in sinks:
        root, path = clock_path(module, name, pin)
        what = "SRAM clock pin" if is_memory else "flop"
        if root is None:
            failures.append("%s %s: clock traces to no port" % (what, name))
            continue
        for gate in path:
            behind[gate][is_memory] += 1
        key = (root, path[-1] if path and root == args.clock else None)
        row = rows.setdefault(key, collections.Counter())
        row["memories" if is_memory else "flops"] += 1
        if not is_memory and any(kind.get(gate) == "fine" for gate in path):
            row["behind fine"] += 1
        if root != args.clock:
            continue
        exempt = name.startswith(args.exempt + ".")
        spare = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exempt_spare)
        if spare:
            good = bool(path) and all(gate in always_enabled for gate in path)
            counts["spare"] += 1
            spares_seen.update(pattern for pattern in args.exempt_spare if fnmatch.fnmatchcase(name, pattern))
        elif exempt:
            good = bool(path) and all(gate in always_enabled for gate in path)
            counts["exempt"] += 1
        else:
            good = bool(path) and path[-1] == region
            counts["memories" if is_memory else "gated"] += 1
        if not good:
            through = " and ".join(path) if path else "no gate"
            failures.append("%s %s: clocked through %s" % (what, name, through))
        if not is_memory and region in path and any(kind.get(gate) == "fine" for gate in path):
            counts["behind fine"] += 1

        # A spare flop takes its region's clock, not that of a register group whose gate a fix may not share.
        if not is_memory and not spare and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare):
            counts["plain spare"] += 1
            fine_gates = [gate for gate in path if kind.get(gate) == "fine"]
            if fine_gates:
                failures.append("spare flop %s: behind fine gate %s" % (name, " and ".join(fine_gates)))

    # SRAM GATES
    # A gate below the regional gate whose nearest sink is an SRAM clock pin takes the place of that
    # SRAM's leaf buffer and drives that pin alone.
    for name, pin, is_memory in sinks:
        if not is_memory:
            continue
        _, path = clock_path(module, name, pin)
        if path and kind.get(path[0]) in ("fine", "copy") and branch_of[path[0]][1] == region:
            kind[path[0]] = "SRAM"
    for name in sorted(gates):
        flops, memories = behind[name]
        if flops + memories == 0:
            failures.append("clock gate %s drives no flop" % name)
        elif kind[name] == "SRAM" and (flops, memories) != (0, 1):
            failures.append("SRAM gate %s drives %d SRAM clock pins and %d flops" % (name, memories, flops))

    # TABLE
    for name, gate_kind in kind.items():
        if gate_kind in ("fine", "copy", "SRAM"):
            root, gate = branch_of[name]
            key = (root, gate if root == args.clock else None)
            rows.setdefault(key, collections.Counter())[gate_kind] += 1
    print("%s: %d %s flops and %d SRAM clock pins behind %s, %d flops of %s and %d spare flops on always-enabled gates" % (
        top, counts["gated"], args.clock, counts["memories"], region, counts["exempt"], args.exempt, counts["spare"]))
    fine_gates = [name for name, gate_kind in kind.items() if gate_kind == "fine" and branch_of[name][1] == region]
    print("%d fine gates below %s with %d flops behind them, %d spare flops below it behind no fine gate" % (
        len(fine_gates), region, counts["behind fine"], counts["plain spare"]))
    print("")
    heading = "%-8s %-28s %-9s %7s %7s %6s %6s %6s %6s"
    print(heading % ("clock", "branch", "kind", "flops", "behind", "fine", "copies", "SRAM", "SRAM"))
    print(heading % ("", "", "", "", "fine", "gates", "", "gates", "pins"))
    for (root, gate), row in sorted(rows.items(), key=lambda item: (item[0][0] != args.clock, str(item[0]))):
        branch_kind = kind[gate] if gate else "ungated" if root == args.clock else "other"
        print(heading % (root, gate or "-", branch_kind, row["flops"], row["behind fine"], row["fine"],
                         row["copy"], row["SRAM"], row["memories"]))
    print("")

    if counts["gated"] == 0:
        failures.append("no %s flop outside %s" % (args.clock, args.exempt))
    if counts["exempt"] == 0:
        failures.append("no %s flop in %s" % (args.clock, args.exempt))
    if args.spare and counts["plain spare"] == 0:
        failures.append("no %s flop matches %s outside the exemptions" % (args.clock, " or ".join(args.spare)))
    for pattern in args.exempt_spare:
        if pattern not in spares_seen:
            failures.append("no %s flop matches the spare exemption %s" % (args.clock, pattern))
    for failure in failures[:30]:
        print("  %s" % failure)
    if len(failures) > 30:
        print("  and %d more" % (len(failures) - 30))
    if failures:
        sys.exit("GATING FAIL: %d findings on %s" % (len(failures), top))
    print("GATING PASS: %s" % top)


if __name__ == "__main__":
    main()
