#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys


# Registers with a synchronous reset in the RTL are the control registers, with their reset values.
def control_registers(files, top, cells, work):
    script = "\n".join(["read_liberty -lib %s" % path for path in cells] + [
        "read_slang %s --top %s --ignore-assertions" % (" ".join(files), top),
        "hierarchy -top %s" % top,
        "proc",
        "flatten",
        "opt_clean",
        "opt_dff",
        "write_json %s" % os.path.join(work, "registers.json"),
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("RESET FAIL: the RTL could not be read\n" + (result.stdout + result.stderr)[-2000:])
    with open(os.path.join(work, "registers.json")) as handle:
        module = json.load(handle)["modules"][top]

    names = {}
    for name, info in module["netnames"].items():
        width = len(info["bits"])
        for position, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                index = info.get("offset", 0) + (width - 1 - position if info.get("upto") else position)
                names.setdefault(bit, set()).add(name if width == 1 else "%s[%d]" % (name, index))
    drivers = {}
    for cell in module["cells"].values():
        if not cell["type"].startswith("$") or ("dff" in cell["type"] and cell["type"] != "$dff"):
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell

    # Some registers load a constant on another condition, which also reads as a synchronous reset.
    # A control register's reset condition must reach back to a net named rst, through logic or plain
    # flops such as a registered restart.
    def from_reset(bit, depth=0):
        if any(re.search(r"(^|\.)rst$", name) for name in names.get(bit, ())):
            return True
        cell = drivers.get(bit)
        if cell is None or depth > 8:
            return False
        return any(from_reset(source, depth + 1)
                   for port, direction in cell["port_directions"].items()
                   if direction == "input" and port != "CLK"
                   for source in cell["connections"][port] if isinstance(source, int))

    control = {}
    for cell in module["cells"].values():
        if cell["type"].startswith("$sdff") and from_reset(cell["connections"]["SRST"][0]):
            value = cell["parameters"]["SRST_VALUE"]
            for position, bit in enumerate(cell["connections"]["Q"]):
                for name in names.get(bit, ()):
                    control[name] = value[len(value) - 1 - position]
    return control


def register_name(flop):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", flop.replace("/", "."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views of the cells that the RTL instantiates")
    parser.add_argument("--region-gate", action="append", default=[],
                        help="instance of a regional gate; the other live gates are fine gates")
    args = parser.parse_args()

    for path in [args.design, args.chains, args.log] + args.liberty:
        if not os.path.isfile(path):
            sys.exit("RESET FAIL: missing %s" % path)
    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.chains) as handle:
        chains = json.load(handle)
    control = control_registers(design["files"], design["top"], args.liberty,
                                os.path.dirname(args.chains))

    # UNLOADED BITS
    unloaded = {}
    done = False
    with open(args.log) as handle:
        for line in handle:
            if line.startswith("UNLOAD DONE"):
                done = True
            match = re.match(r"^UNLOAD (\d+) (\d+) (\d+) ([01xz])$", line.strip())
            if match:
                run, chain, position, value = match.groups()
                unloaded[(int(run), int(chain), int(position))] = value
    if not done:
        sys.exit("RESET FAIL: the simulation did not finish its unloads (%s)" % args.log)

    def is_region(gate):
        name = gate.split("/")[-1]
        return any(name == region or name.startswith(region + ".") for region in args.region_gate)

    checked = 0
    kept = []
    datapath_kept = 0
    # Fine gates and the flops behind them, of the top and of the partitions
    fine_gates = {"top": set(), "partitions": set()}
    fine_flops = {"top": [0, 0], "partitions": [0, 0]}
    for chain in chains["chains"]:
        for position, (flop, clock, inversions, gates) in enumerate(chain["cells"]):
            values = [unloaded.get((run, chain["index"], position)) for run in (1, 2)]
            if None in values:
                sys.exit("RESET FAIL: no unloaded bit for chain %d position %d" % (chain["index"], position))
            if clock != args.clock:
                continue
            cleared = values[0] == values[1] and values[0] in "01"
            name = register_name(flop)
            fine = [gate for gate in gates if not is_region(gate)]
            level = "partitions" if "/" in flop else "top"
            if fine:
                fine_gates[level].update(fine)
                fine_flops[level][0] += 1
            if name in control:
                # A flop holds its D value, and the chain shows it through every inversion to scan_out.
                expected = str(int(control[name]) ^ (inversions % 2)) if control[name] in "01" else None
                checked += 1
                fine_flops[level][1] += 1 if fine else 0
                if not cleared or (expected is not None and values[0] != expected):
                    kept.append("%s (%s, reset value %s)" % (name, "".join(values), control[name]))
            elif not cleared:
                datapath_kept += 1

    print("reset of %s: %d control flops checked, %d not at their reset value; %d other flops hold the loaded pattern" % (
        args.clock, checked, len(kept), datapath_kept))
    for level, where in (("top", chains["top"] + " itself"), ("partitions", "its partitions")):
        if level == "top" or fine_flops[level][0]:
            print("fine gates on %s in %s: %d, with %d flops behind them, %d of them control flops" % (
                args.clock, where, len(fine_gates[level]), fine_flops[level][0], fine_flops[level][1]))
    for name in kept[:20]:
        print("  not at reset value: %s" % name)
    if checked == 0:
        sys.exit("RESET FAIL: no control flop found on %s" % args.clock)
    if kept:
        sys.exit("RESET FAIL: %d control flops on %s not at their reset value" % (len(kept), args.clock))
    print("RESET PASS: %s" % args.clock)


if __name__ == "__main__":
    main()
