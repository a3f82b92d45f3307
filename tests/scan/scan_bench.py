#!/usr/bin/env python3
import argparse
import functools
import json
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "gating"))

from chains import all_flops, bit_index, trace_all
from gate_coverage import enable_constant
from netlist import NetlistError, clock_path, load

PERIOD_NS = 10
MARGIN = 128

# Minimum reset lengths of the specification, section Resets, in cycles of the 10 ns shift clock
RESET_CYCLES = {"core_clk": 4, "ring_clk": 4, "fh_clk": 8}


def reset_of(clock):
    return clock.replace("clk", "rst_n")


def clock_ports(modules, top):
    module = modules[top]
    ports = set()
    for instance, (cell, pins) in module.instances.items():
        if cell in modules:
            inner = clock_ports(modules, cell)
            for pin in inner:
                ports.add(clock_path(module, instance, pin)[0])
        elif instance.startswith("assign:"):
            continue
        elif "CLK" in pins and not cell.startswith("ICG"):
            ports.add(clock_path(module, instance)[0])
    if None in ports:
        raise NetlistError("%s: a clock pin traces to no port" % top)
    return sorted(ports)


# Clock port of the top that a flop's clock traces to, through a sub-module's own clock port
def top_clock(modules, top, flop, clock):
    if "/" in flop:
        return clock_path(modules[top], flop.split("/")[0], clock)[0]
    return clock


@functools.lru_cache(maxsize=None)
def is_live(module, gate):
    return enable_constant(module, gate) != 1


# Clock gates with a live enable between a flop and the top's clock port, named from the top
def live_gates(modules, top, flop):
    module = modules[top]
    if "/" not in flop:
        return [gate for gate in clock_path(module, flop)[1] if is_live(module, gate)]
    instance, inner = flop.split("/", 1)
    inner_module = modules[module.instances[instance][0]]
    port, gates = clock_path(inner_module, inner)
    inside = [instance + "/" + gate for gate in gates if is_live(inner_module, gate)]
    outside = [gate for gate in clock_path(module, instance, port)[1] if is_live(module, gate)]
    return inside + outside


def declaration(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        return "[%d:%d] %s" % (msb, lsb, name)
    return name


# TESTBENCH
def write_bench(path, modules, top, chains, clocks, reset_clock):
    module = modules[top]
    count = len(chains)
    longest = max(chain.length for chain in chains)
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]

    # DUT PORTS
    for name in module.port_order:
        direction = module.ports[module.bits(name)[0]]
        if direction == "input":
            value = "1'b1" if name.endswith("rst_n") else "'0"
            lines.append("  logic %s = %s;" % (declaration(module, name), value))
        else:
            lines.append("  wire %s;" % declaration(module, name))
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in module.port_order)))
    lines.append("")

    # CLOCKS
    for clock in clocks:
        lines.append("  always #%g %s = ~%s;" % (PERIOD_NS / 2, clock, clock))
    lines.append("")

    lines += [
        "  localparam int CHAINS = %d;" % count,
        "  localparam int LONGEST = %d;" % longest,
        "  localparam int SHIFTS = LONGEST + %d;" % MARGIN,
        "  int length [CHAINS] = '{%s};" % ", ".join(str(chain.length) for chain in chains),
        "  bit parity [CHAINS] = '{%s};" % ", ".join(str(chain.parity) for chain in chains),
        "  int index [CHAINS] = '{%s};" % ", ".join(str(chain.index) for chain in chains),
        "  bit sent [CHAINS][SHIFTS];",
        "  logic [31:0] state [CHAINS];",
        "  int errors = 0;",
        "  int compared = 0;",
        "",
        "  function automatic logic [31:0] next_state(logic [31:0] value);",
        "    value ^= value << 13;",
        "    value ^= value >> 17;",
        "    value ^= value << 5;",
        "    return value;",
        "  endfunction",
        "",
        "  // One shift per cycle. Bits go in and are compared at the falling edge. A second load after a",
        "  // reset is the complement of the first, so a flop that the reset does not clear reads differently.",
        "  task automatic shift(input int cycles, input bit check, input bit complement, input int pass);",
        "    for (int n = 0; n < cycles; n++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (pass > 0 && n < length[c])",
        "          $display(\"UNLOAD %0d %0d %0d %b\", pass, index[c], length[c] - 1 - n, scan_out[index[c]]);",
        "        if (check && n >= length[c]) begin",
        "          compared++;",
        "          if (scan_out[index[c]] !== (sent[c][n - length[c]] ^ parity[c])) begin",
        "            if (errors < 20)",
        "              $display(\"MISMATCH chain %0d shift %0d: scan_out %b, sent %b\", index[c], n, scan_out[index[c]], sent[c][n - length[c]]);",
        "            errors++;",
        "          end",
        "        end",
        "        if (complement) begin",
        "          sent[c][n] = !sent[c][n];",
        "        end else begin",
        "          state[c] = next_state(state[c]);",
        "          sent[c][n] = state[c][0];",
        "        end",
        "        scan_in[index[c]] = sent[c][n];",
        "      end",
        "      @(negedge %s);" % clocks[0],
        "    end",
        "  endtask",
        "",
    ]

    lines += ["  initial begin", "    for (int c = 0; c < CHAINS; c++)", "      state[c] = 32'h9e3779b9 ^ index[c];"]
    lines += ["    scan_en = 1'b1;", "    @(negedge %s);" % clocks[0]]
    if reset_clock is None:
        lines += ["    shift(SHIFTS, 1'b1, 1'b0, 0);",
                  "    if (compared == 0)", "      errors++;",
                  "    if (errors == 0)",
                  "      $display(\"SCAN PASS: %0d chains, %0d bits compared\", CHAINS, compared);"]
    else:
        reset = reset_of(reset_clock)
        enables = [name for name in ("core_gate_en", "core_site_en") if name in module.port_order]
        lines += ["    shift(LONGEST, 1'b0, 1'b0, 0);"]
        for run in (1, 2):
            lines += ["    scan_en = 1'b0;"]
            lines += ["    %s = 1'b1;" % name for name in enables]
            lines += ["    %s = 1'b0;" % reset,
                      "    repeat (%d) @(negedge %s);" % (RESET_CYCLES[reset_clock.rstrip("0123456789")], clocks[0]),
                      "    scan_en = 1'b1;",
                      "    shift(LONGEST, 1'b0, 1'b%d, %d);" % (run == 1, run),
                      "    %s = 1'b1;" % reset]
        lines += ["    $display(\"UNLOAD DONE: %%0d chains after a reset of %s\", CHAINS);" % reset]
    lines += [
        "    if (errors != 0)",
        "      $error(\"SCAN FAIL: %0d of %0d bits wrong\", errors, compared);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--reset", help="clock port whose domain is reset after the load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.lef:
        if not os.path.isfile(path):
            sys.exit("SCAN FAIL: missing %s" % path)
    try:
        modules, top = load(args.netlist, args.lef, args.top)
        chains = trace_all(modules, top)
        clocks = clock_ports(modules, top)
    except NetlistError as error:
        sys.exit("SCAN FAIL: %s" % error)

    # CHAIN STRUCTURE
    failures = []
    owner = {}
    for chain in chains:
        if bit_index(chain.scan_out) != chain.index:
            failures.append("chain %d ends at %s" % (chain.index, chain.scan_out))
        if chain.length == 0:
            failures.append("chain %d holds no flop" % chain.index)
        for flop, _, _ in chain.cells:
            if flop in owner:
                failures.append("%s on chains %d and %d" % (flop, owner[flop], chain.index))
            owner[flop] = chain.index
    missing = [flop for flop in all_flops(modules, top) if flop not in owner]
    if missing:
        failures.append("%d flops on no chain, such as %s" % (len(missing), missing[0]))
    if args.reset and args.reset not in clocks:
        failures.append("no clock port %s" % args.reset)

    os.makedirs(args.out, exist_ok=True)
    summary = []
    for chain in chains:
        cells = [[flop, top_clock(modules, top, flop, clock), inversions, live_gates(modules, top, flop)]
                 for flop, clock, inversions in chain.cells]
        domains = ",".join(sorted({str(cell[1]) for cell in cells}))
        summary.append({"index": chain.index, "length": chain.length, "parity": chain.parity, "clock": domains,
                        "cells": cells})
        if not args.reset:
            print("chain %2d: %4d flops, %s, %s" % (chain.index, chain.length, domains,
                                                       "inverting" if chain.parity else "non-inverting"))
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"top": top, "clocks": clocks, "chains": summary}, handle)
    if failures:
        for failure in failures:
            print("SCAN FAIL: %s" % failure)
        sys.exit(1)
    write_bench(os.path.join(args.out, "scan_tb.sv"), modules, top, chains, clocks, args.reset)
    print("bench %s: %d chains, longest %d, clocks %s" % (os.path.join(args.out, "scan_tb.sv"), len(chains),
                                                       max(chain.length for chain in chains), " ".join(clocks)))


if __name__ == "__main__":
    main()
