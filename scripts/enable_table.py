#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))

from netlist import NetlistError, clock_path, is_clock_gate, is_flop, load, read_text, through_pin

# The RTL's clock_gate wrapper names its kit cell u_icg, so every other gate was inserted by synthesis.
WRAPPED_GATE = ".u_icg"
# Register kinds that carry an enable, as synthesis names the flops after them ($_DFFE_PP_, $_SDFFE_PP0P_)
ENABLED_KIND = re.compile(r"\$_[A-Z]*E_")
CONE_DEPTH = 6
FEEDBACK_INPUTS = 16
ENABLE_ROOTS = 10
SHOWN_NAMES = 3
SHOWN_SPANS = 3
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class TableError(Exception):
    pass


def fail(message):
    print("ENABLE TABLE FAIL: %s" % message)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        raise TableError("missing file %s" % path)
    return path


# LIBERTY
# The INVBUF libraries end their area lines without a semicolon.
LIBERTY_ITEM = re.compile(r'cell \("?([\w$]+)"?\) \{|\barea : ([-\d.eE+]+)'
                          r'|pin \("?(\w+)"?\) \{\s*direction : (\w+);(?:\s*function : "([^"]*)";)?')


def read_liberty(paths):
    cells = {}
    for path in paths:
        current = None
        for match in LIBERTY_ITEM.finditer(read_text(need(path))):
            if match.group(1):
                current = cells.setdefault(match.group(1), {"area": None, "functions": {}})
            elif current is None:
                continue
            elif match.group(2):
                if current["area"] is None:
                    current["area"] = float(match.group(2))
            elif match.group(4) == "output" and match.group(5) is not None:
                current["functions"][match.group(3)] = compile_function(match.group(5), path)
    return cells


# A Liberty function becomes a bitwise expression over truth tables held in integers.
def compile_function(text, path):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "zero", expression))
    rest = re.sub(r"[A-Za-z_]\w*|[~&|^()\s]", "", expression)
    if rest:
        raise TableError("%s: unparsed function %r" % (path, text))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"mask", "zero"})
    body = re.sub(r"\b(?!mask\b|zero\b)([A-Za-z_]\w*)\b", r"v['\1']", expression)
    function = eval("lambda v, mask, zero=0: (%s) & mask" % body)
    return names, function


# DESIGN VIEW
class Design:
    def __init__(self, netlist, lefs, cells):
        try:
            modules, top = load([need(netlist)], [need(path) for path in lefs])
        except NetlistError as error:
            raise TableError(str(error))
        self.path = netlist
        self.module = modules[top]
        self.cells = cells
        self.instances = self.module.instances
        self.leaf_memo = {}
        self.flops = {}
        for name, (cell, pins) in self.instances.items():
            if is_flop(cell):
                if "D" not in pins or "CLK" not in pins:
                    raise TableError("%s: flop %s lacks D or CLK" % (netlist, name))
                self.flops[name] = cell
            elif self.kind(cell) == "logic":
                for pin in pins:
                    if pin in self.cells[cell]["functions"]:
                        continue
                    if self.module.drivers.get(pins[pin]) == (name, pin):
                        raise TableError("%s: output %s of %s has no function in the Liberty files" % (netlist, pin, cell))
        self.registers = collections.defaultdict(list)
        for name in self.flops:
            self.registers[register_name(name)].append(name)

    def kind(self, cell):
        if cell == "assign":
            return "logic"
        if is_flop(cell):
            return "flop"
        if is_clock_gate(cell):
            return "gate"
        if cell.startswith("TIE"):
            return "tie"
        if cell in self.cells and self.cells[cell]["functions"]:
            return "logic"
        return "macro"

    def inputs(self, instance):
        cell, pins = self.instances[instance]
        if cell == "assign":
            return [pins["A"]]
        names = set()
        for function_inputs, _ in self.cells[cell]["functions"].values():
            names.update(function_inputs)
        return [pins[pin] for pin in sorted(names) if pin in pins]

    def output(self, flop):
        pins = self.instances[flop][1]
        if "QN" in pins:
            return pins["QN"], True
        if "Q" in pins:
            return pins["Q"], False
        raise TableError("%s: flop %s has no output" % (self.path, flop))

    # Net that a net copies through buffers and inverters, and whether it is inverted
    def root(self, net):
        inverted = False
        for _ in range(256):
            driver = self.module.drivers.get(net)
            if driver is None or driver[0] == "":
                return net, inverted
            cell, pins = self.instances[driver[0]]
            passed, inverts = through_pin(cell)
            if passed is None:
                return net, inverted
            inverted ^= inverts
            net = pins[passed]
        raise TableError("%s: net %s loops through buffers" % (self.path, net))

    # Registers, partition or macro pins and ports that a net is computed from, and its logic depth
    def leaves(self, net):
        if net in self.leaf_memo:
            return self.leaf_memo[net]
        if net.startswith("1'b"):
            result = (frozenset(), 0)
        else:
            driver = self.module.drivers.get(net)
            if driver is None:
                raise TableError("%s: net %s has no driver" % (self.path, net))
            instance, pin = driver
            cell = self.instances[instance][0] if instance else None
            kind = self.kind(cell) if instance else "port"
            if kind == "port":
                result = (frozenset([("port", pin)]), 0)
            elif kind == "flop":
                result = (frozenset([("register", register_name(instance))]), 0)
            elif kind == "macro":
                result = (frozenset([("pin", "%s/%s" % (instance, pin))]), 0)
            elif kind == "tie":
                result = (frozenset(), 0)
            elif kind == "gate":
                raise TableError("%s: net %s is computed from clock gate %s" % (self.path, net, instance))
            else:
                self.leaf_memo[net] = (frozenset(), 0)
                found = set()
                depth = 0
                for source in self.inputs(instance):
                    leaves, levels = self.leaves(source)
                    found |= leaves
                    depth = max(depth, levels)
                passed, _ = through_pin(cell)
                result = (frozenset(found), depth if passed else depth + 1)
        self.leaf_memo[net] = result
        return result

    # Clock gates above a flop's clock pin, nearest first
    def gates_above(self, instance, pin="CLK"):
        gates = []
        net = self.instances[instance][1].get(pin)
        for _ in range(256):
            driver = self.module.drivers.get(net)
            if driver is None or driver[0] == "":
                return gates
            cell, pins = self.instances[driver[0]]
            if is_clock_gate(cell):
                gates.append(driver[0])
                net = pins["CLK"]
                continue
            passed, _ = through_pin(cell)
            if passed is None:
                raise TableError("%s: clock of %s passes through %s" % (self.path, instance, cell))
            net = pins[passed]
        raise TableError("%s: clock of %s loops" % (self.path, instance))

    def area(self, instance):
        cell = self.instances[instance][0]
        if cell == "assign":
            return 0.0
        area = self.cells.get(cell, {}).get("area")
        if area is None:
            raise TableError("%s: no area for cell %s" % (self.path, cell))
        return area

    # Logic within CONE_DEPTH levels before a flop's D pin that its own output reaches: its hold multiplexer
    def feedback(self, flop):
        own, inverted = self.output(flop)
        d_net = self.instances[flop][1]["D"]
        drivers = {}
        depends = {}

        # A net first reached deep in the cone is looked at again when it is reached nearer to D.
        def visit(net, level):
            if net == own:
                return True
            if net in depends and (depends[net][0] or depends[net][1] <= level):
                return depends[net][0]
            driver = self.module.drivers.get(net)
            if level >= CONE_DEPTH or driver is None or driver[0] == "":
                return False
            cell = self.instances[driver[0]][0]
            if self.kind(cell) != "logic":
                return False
            depends[net] = (False, level)
            result = False
            for source in self.inputs(driver[0]):
                result = visit(source, level + 1) or result
            depends[net] = (result, level)
            if result:
                drivers[net] = driver
            return result

        if not visit(d_net, 0):
            return None
        return own, inverted, d_net, drivers

    # Enable of a flop that keeps its multiplexer: the cycles in which its next value is not its own,
    # as a table over the nets that it depends on, taken back through buffers
    def hold_enable(self, flop):
        found = self.feedback(flop)
        if found is None:
            return None, "no feedback within %d levels of D" % CONE_DEPTH
        own, inverted, d_net, drivers = found
        # The inputs of the feedback logic are taken back through buffers and inverters, so that a select
        # and its complement count as one net and no impossible pair of values is looked at.
        roots = []
        placed = {}
        for net in drivers:
            for source in self.inputs(drivers[net][0]):
                if source == own or source in drivers or source.startswith("1'b") or source in placed:
                    continue
                root, flipped = self.root(source)
                if root == own or root in drivers:
                    return None, "a buffer of its own feedback enters the logic"
                if root not in roots:
                    roots.append(root)
                placed[source] = (roots.index(root), flipped)
        if len(roots) > FEEDBACK_INPUTS:
            return None, "over %d inputs to its feedback logic" % FEEDBACK_INPUTS
        size = 1 << len(roots)
        mask = (1 << size) - 1
        patterns = {net: variable_pattern(index, size) ^ (mask if flipped else 0) for net, (index, flipped) in placed.items()}

        def value(net, own_value, memo):
            if net == own:
                return own_value
            if net in patterns:
                return patterns[net]
            if net.startswith("1'b"):
                return mask if net.endswith("1") else 0
            if net not in memo:
                instance, pin = drivers[net]
                cell, pins = self.instances[instance]
                if cell == "assign":
                    memo[net] = value(pins["A"], own_value, memo)
                else:
                    function_inputs, function = self.cells[cell]["functions"][pin]
                    memo[net] = function({name: value(pins[name], own_value, memo) for name in function_inputs}, mask)
            return memo[net]

        # Own output at the register's value 0 and 1 (QN holds the complement)
        low = value(d_net, mask if inverted else 0, {})
        high = value(d_net, 0 if inverted else mask, {})
        enable = (low | ~high) & mask
        if enable == 0:
            return None, "its next value is always its own"
        support = [index for index in range(len(roots)) if depends_on(enable, index, size, mask)]
        if not support:
            return (("1'b0",), 3), None
        if len(support) > ENABLE_ROOTS:
            return None, "its enable rests on over %d nets" % ENABLE_ROOTS
        table = 0
        for assignment in range(1 << len(support)):
            position = 0
            for bit, index in enumerate(support):
                if (assignment >> bit) & 1:
                    position |= 1 << index
            table |= ((enable >> position) & 1) << assignment
        return (tuple(roots[index] for index in support), table), None

    # Area of a flop's hold multiplexer: feedback cells that drive nothing but the feedback and D
    def hold_area(self, flop):
        found = self.feedback(flop)
        if found is None:
            return 0.0
        own, inverted, d_net, drivers = found
        cells = {instance for instance, _ in drivers.values()}
        area = 0.0
        for instance in cells:
            _, pins = self.instances[instance]
            private = True
            for pin, net in pins.items():
                if self.module.drivers.get(net) != (instance, pin):
                    continue
                for load_instance, load_pin in self.module.loads.get(net, []):
                    if load_instance not in cells and (load_instance, load_pin) != (flop, "D"):
                        private = False
            if private:
                area += self.area(instance)
        return area


def variable_pattern(index, size):
    half = 1 << index
    block = ((1 << half) - 1) << half
    period = half << 1
    return block * (((1 << size) - 1) // ((1 << period) - 1))


def depends_on(function, index, size, mask):
    pattern = variable_pattern(index, size)
    return ((function & pattern) >> (1 << index)) != (function & ~pattern & mask)


def register_name(instance):
    return instance.split("$", 1)[0]


# NAMES
def unit_of(register):
    parts = re.findall(r"[^.\[]+(?:\[\d+\])*", register)
    for count, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:count + 1])
    return parts[0]


def ranges(indices):
    indices = sorted(set(indices))
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    words = ["%d" % low if low == high else "%d:%d" % (low, high) for low, high in spans]
    return ",".join(words) if len(words) <= SHOWN_SPANS else ",".join(words[:SHOWN_SPANS - 1] + [".."])


def compress(names):
    level = collections.OrderedDict()
    for name in sorted(names, key=natural):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        level.setdefault(base, []).append(index)
    items = collections.OrderedDict()
    for base, indices in level.items():
        suffix = "" if indices == [None] else "[%s]" % ranges([index for index in indices if index is not None])
        match = re.match(r"^(.*)\[(\d+)\]$", base)
        if match:
            items.setdefault((match.group(1), suffix), []).append(int(match.group(2)))
        else:
            items.setdefault((base, suffix), []).append(None)
    words = []
    for (base, suffix), indices in items.items():
        outer = "" if indices == [None] else "[%s]" % ranges([index for index in indices if index is not None])
        words.append(base + outer + suffix)
    return words


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def shown(words, limit=SHOWN_NAMES):
    if len(words) <= limit:
        return ", ".join(words)
    return "%s +%d more" % (", ".join(words[:limit]), len(words) - limit)


# Sources of an enable net, its logic depth, and the signal that it copies where it is one
def enable_sources(design, net):
    if net.startswith("1'b"):
        return {"leaves": [], "depth": 0, "single": None}
    leaves, depth = design.leaves(net)
    single = None
    if len(leaves) == 1 and depth == 0:
        _, inverted = design.root(net)
        single = ("!" if inverted else "") + next(iter(leaves))[1]
    return {"leaves": sorted(list(leaf) for leaf in leaves), "depth": depth, "single": single}


def describe(sources, unit=None):
    leaves = {tuple(leaf) for source in sources for leaf in source["leaves"]}
    depth = max([source["depth"] for source in sources] or [0])
    singles = {source["single"] for source in sources}
    local = (unit + ".") if unit else None
    registers = sorted(name[len(local):] if local and name.startswith(local) else name
                       for kind, name in leaves if kind == "register")
    pins = sorted(name for kind, name in leaves if kind == "pin")
    ports = sorted(name for kind, name in leaves if kind == "port")
    if not leaves:
        meaning = "every cycle"
    elif len(singles) == 1 and None not in singles:
        meaning = singles.pop()
        if local and meaning.lstrip("!").startswith(local):
            meaning = meaning.replace(local, "", 1)
    else:
        meaning = "f(%s)" % shown(compress(registers) + compress(pins) + compress(ports))
    origin = []
    if pins:
        origin.append("pins %s" % shown(compress(pins), 3))
    if ports:
        origin.append("ports %s" % shown(compress(ports), 3))
    if registers:
        units = sorted({unit_of(name) for kind, name in leaves if kind == "register"}, key=natural)
        origin.append("registers of %s" % shown(["own unit" if name == unit else name for name in units], 3))
    kinds = [word for word, present in (("pins", pins), ("ports", ports), ("registers", registers)) if present]
    known = "same cycle, from %s, %d level%s" % (" and ".join(kinds) or "constants", depth, "" if depth == 1 else "s")
    return {"meaning": meaning, "origin": "; ".join(origin) or "constants", "known": known,
            "pins": bool(pins or ports)}


# PREPARE: the netlist with its duty counters, the cell models and the bench's file list
def read_plusargs(signoff_config, design):
    with open(need(signoff_config), "rb") as handle:
        config = tomllib.load(handle)
    workload = config.get("power", {}).get("workload")
    if not workload:
        raise TableError("%s: no [power] workload" % signoff_config)
    words = workload.split()
    plusargs = ["+" + part for part in words[0].split(",")] if not words[0].startswith("+") else [words[0]]
    for word in words[1:]:
        if not word.startswith("+"):
            raise TableError("%s: workload word %r is not a plusarg" % (signoff_config, word))
        plusargs.append(word)
    period = design["clocks"][0]["period_ns"]
    return plusargs + ["+period_ns=%s" % period], workload


def bench_sources(design_path, netlist, models):
    with open(need(design_path)) as handle:
        design = json.load(handle)
    top = design["top"]
    kept = []
    for path in design["files"]:
        text = read_text(need(path))
        if re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M):
            continue
        kept.append(path)
    if len(kept) != len(design["files"]) - 1:
        raise TableError("%s: no file, or more than one, defines module %s" % (design_path, top))
    bench = design["bench"]
    lines = ["-I%s" % folder for folder in design.get("inc", []) + bench.get("inc", [])]
    lines += models + [netlist] + kept + [need(path) for path in bench["files"]]
    return design, lines


def verilog_net(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) or net.startswith("1'b"):
        return net
    return "\\%s " % net


MONITORS = """\
// Duty counters for the enable table, written by scripts/enable_table.py.
module enable_count #(parameter int TERM = 0, parameter int INPUTS = 1, parameter logic [1023:0] TABLE = 1024'd0) (
  input logic              clk,
  input logic [INPUTS-1:0] terms
);
  longint cycles = 0;
  longint counted = 0;
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (TABLE[terms])
      counted <= counted + 1;
  end
  final $display("LOADS %0d %0d %0d", TERM, cycles, counted);
endmodule
"""

GATE_MODEL = """
module {name} ({clock}, {enable}, {test}, {out});
  input {clock}, {enable}, {test};
  output {out};
  logic open;
  longint clocks = 0;
  longint pulses = 0;
  always_latch
    if (!{clock})
      open = {enable} | {test};
  assign {out} = {clock} & open;
  always @(posedge {clock})
    clocks <= clocks + 1;
  always @(posedge {out})
    pulses <= pulses + 1;
  final $display("DUTY %m %0d %0d", clocks, pulses);
endmodule
"""

GATE_ROLES = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")


def gate_models(liberty_paths, names):
    models = []
    for path in liberty_paths:
        text = read_text(path)
        for match in re.finditer(r"cell \((\w+)\) \{\s*area[^;]*;\s*clock_gating_integrated_cell : (\w+);", text):
            name, kind = match.groups()
            if name not in names:
                continue
            if kind != "latch_posedge_precontrol":
                raise TableError("%s: clock gate type %s has no model" % (name, kind))
            body = text[match.end():text.find("cell (", match.end())]
            roles = {}
            for pin, block in re.findall(r"pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                for role in GATE_ROLES:
                    if re.search(role + r" : true", block):
                        roles[role] = pin
            if len(roles) != len(GATE_ROLES):
                raise TableError("%s: clock gate pins not found" % name)
            models.append(GATE_MODEL.format(name=name, clock=roles[GATE_ROLES[0]], enable=roles[GATE_ROLES[1]],
                                            test=roles[GATE_ROLES[2]], out=roles[GATE_ROLES[3]]))
            names = names - {name}
    if names:
        raise TableError("no Liberty view of clock gate %s" % ", ".join(sorted(names)))
    return "".join(models)


def prepare(args):
    cells = read_liberty(args.liberty)
    design = Design(args.netlist, args.lef, cells)
    instances = design.instances
    top_gate = args.top_gate
    if top_gate not in instances or not is_clock_gate(instances[top_gate][0]):
        raise TableError("%s: no clock gate %s" % (args.netlist, top_gate))

    # FINE GATES AND THEIR REGISTERS
    behind = collections.defaultdict(list)
    kept_flops = []
    for flop in sorted(design.flops, key=natural):
        gates = design.gates_above(flop)
        if gates and gates[0] != top_gate and not gates[0].endswith(WRAPPED_GATE):
            if top_gate not in gates:
                raise TableError("fine gate %s of %s is not below %s" % (gates[0], flop, top_gate))
            behind[gates[0]].append(flop)
        elif gates and gates[0] == top_gate and ENABLED_KIND.search(flop):
            kept_flops.append(flop)
    fine = [name for name, (cell, _) in instances.items() if is_clock_gate(cell) and not name.endswith(WRAPPED_GATE)]
    gated = []
    for gate in sorted(fine, key=natural):
        if not behind[gate]:
            raise TableError("fine gate %s clocks no flop" % gate)
        pins = instances[gate][1]
        gated.append({"gate": gate, "cell": instances[gate][0], "flops": behind[gate],
                      "registers": [register_name(flop) for flop in behind[gate]],
                      "sources": [enable_sources(design, pins["ENA"])]})

    # REGISTERS THAT KEEP THEIR MULTIPLEXERS
    # Each bit's enable is counted alone. The table groups bits whose counts agree.
    terms = collections.OrderedDict()
    kept = []
    unresolved = collections.OrderedDict()
    for flop in kept_flops:
        identity, reason = design.hold_enable(flop)
        base = re.sub(r"\[\d+\]$", "", register_name(flop))
        if identity is None:
            unresolved.setdefault((base, reason), []).append(flop)
            continue
        clock = instances[flop][1]["CLK"]
        key = (identity, clock)
        if key not in terms:
            roots, table = identity
            terms[key] = {"term": len(terms), "roots": list(roots), "table": table, "clock": clock,
                          "sources": [enable_sources(design, root) for root in roots]}
        kept.append({"flop": flop, "register": register_name(flop), "base": base, "term": terms[key]["term"]})

    # COUNTERS IN THE NETLIST
    lines = ["", "  // ENABLE TABLE COUNTERS"]
    for term in terms.values():
        lines.append("  enable_count #(.TERM(%d), .INPUTS(%d), .TABLE(1024'h%x)) enable_table_count_%d (.clk(%s), .terms({%s}));"
                     % (term["term"], len(term["roots"]), term["table"], term["term"], verilog_net(term["clock"]),
                        ", ".join(verilog_net(root) for root in reversed(term["roots"]))))
    text = read_text(args.netlist)
    end = text.rfind("endmodule")
    if end < 0 or re.search(r"\benable_table_", text):
        raise TableError("%s: no endmodule, or names that the counters use" % args.netlist)
    os.makedirs(args.out, exist_ok=True)
    netlist_copy = os.path.join(args.out, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])

    # CELL MODELS
    # Logic and flops come from the Liberty functions, the clock gates from their gating attributes, with
    # counters of clock edges in and out.
    raw = os.path.join(args.out, "cells.v")
    script = "".join("read_liberty -ignore_miss_func %s\n" % path for path in args.liberty)
    result = subprocess.run(["yosys", "-q", "-p", script + "write_verilog -noattr %s\n" % raw], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(raw):
        raise TableError("yosys could not read the Liberty files\n" + result.stderr[-2000:])
    defined = set(re.findall(r"^module (\w+)", read_text(raw), re.M))
    gate_cells = {cell for cell, _ in instances.values() if is_clock_gate(cell)} | {"ICGx1_ASAP7_75t_R"}
    if defined & gate_cells:
        raise TableError("the Liberty models already define %s" % ", ".join(sorted(defined & gate_cells)))
    monitors = os.path.join(args.out, "monitors.sv")
    with open(monitors, "w") as handle:
        handle.write(MONITORS + gate_models(args.liberty, gate_cells))

    # BENCH
    design_description, sources = bench_sources(args.design, netlist_copy, [raw, monitors])
    plusargs, workload = read_plusargs(args.signoff, design_description)
    with open(os.path.join(args.out, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(args.out, "plusargs.txt"), "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    record = {"netlist": args.netlist, "top_gate": top_gate, "scope": args.scope, "workload": workload,
              "plusargs": plusargs, "min_bits": args.min_bits, "max_bits": args.max_bits, "gated": gated,
              "kept": kept, "terms": [dict(term, table="%x" % term["table"]) for term in terms.values()], "unresolved": [{"register": base, "reason": reason, "flops": flops}
                                           for (base, reason), flops in unresolved.items()]}
    with open(os.path.join(args.out, "groups.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print("enable table: %d fine gates over %d bits, %d bits keep their multiplexers behind %d enables, %d bits unresolved"
          % (len(gated), sum(len(gate["flops"]) for gate in gated), len(kept), len(terms),
             sum(len(flops) for flops in unresolved.values())))


# TABLE
def read_run(path, record):
    duties = {}
    loads = {}
    verdict = []
    prefix = record["scope"] + "."
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DUTY"] and len(words) == 4 and words[1].startswith(prefix):
                duties[words[1][len(prefix):]] = (int(words[2]), int(words[3]))
            elif words[:1] == ["LOADS"] and len(words) == 4:
                loads[int(words[1])] = (int(words[2]), int(words[3]))
            elif line.startswith("BENCH "):
                verdict.append(line.strip())
    if verdict != ["BENCH PASS"]:
        raise TableError("%s: the workload run did not end in BENCH PASS (%s)" % (path, "; ".join(verdict) or "no verdict"))
    return duties, loads


def read_power(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise TableError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                raise TableError("%s:%d: unparsed line %r" % (path, number, line[:100]))
    if not rows:
        raise TableError("%s: no rows" % path)
    return rows


class Baseline:
    def __init__(self, args, cells):
        self.design = Design(args.r46_netlist, args.r46_lef, cells)
        self.power = read_power(args.r46_top_power)
        self.area_memo = {}

    def flop(self, register):
        found = self.design.registers.get(register)
        if not found or len(found) != 1:
            raise TableError("register %s has %s flops in run R46's synthesized netlist %s"
                             % (register, len(found or []), self.design.path))
        return found[0]

    def flop_power(self, register):
        flop = self.flop(register)
        if flop not in self.power:
            raise TableError("register %s (flop %s) is missing from run R46's power table" % (register, flop))
        cell, watts = self.power[flop]
        if not is_flop(cell):
            raise TableError("run R46's power table gives %s as %s, not a flop" % (flop, cell))
        return watts

    def hold_area(self, register):
        flop = self.flop(register)
        if not ENABLED_KIND.search(flop):
            return 0.0
        if flop not in self.area_memo:
            self.area_memo[flop] = self.design.hold_area(flop)
        return self.area_memo[flop]


def gate_power(path, cell):
    rows = read_power(path)
    values = [watts for kind, watts in rows.values() if kind == cell]
    if not values:
        raise TableError("%s: no %s cell" % (path, cell))
    return sum(values) / len(values), len(values)


# Unit and group name of a row, with names inside a single unit given without its path
def group_label(registers):
    units = sorted({unit_of(name) for name in registers}, key=natural)
    if len(units) == 1:
        names = [name[len(units[0]) + 1:] for name in registers]
    else:
        names = registers
    return units, " + ".join(units), shown(compress(names), 3)


def expected_saving(flops_watts, duty, gate_watts, gates):
    return flops_watts * (1.0 - duty) - gate_watts * gates


def row_for(registers, sources, duty, baseline, gate_watts, gates):
    units, unit, group = group_label(registers)
    flops_watts = sum(baseline.flop_power(name) for name in registers)
    area = sum(baseline.hold_area(name) for name in registers)
    saving = expected_saving(flops_watts, duty, gate_watts, gates)
    enable = describe(sources, units[0] if len(units) == 1 else None)
    return {"unit": unit, "group": group, "bits": len(registers),
            "enable": enable["meaning"], "duty": duty, "origin": enable["origin"], "known": enable["known"],
            "area": area, "power": flops_watts, "saving": saving, "pins": enable["pins"], "gates": gates}


COLUMNS = [("unit", "unit", "%s"), ("group", "group", "%s"), ("bits", "bits", "%d"), ("enable", "enable", "%s"),
           ("duty", "duty", "%.3f"), ("origin", "where the enable comes from", "%s"), ("known", "known", "%s"),
           ("area", "freed um2", "%.2f"), ("power", "R46 flops uW", "%.1f"), ("saving", "saving uW", "%.1f")]


def format_rows(rows, extra=None):
    columns = COLUMNS + (extra or [])
    cells = [[title for _, title, _ in columns]]
    for row in rows:
        cells.append([form % (row[key] * 1e6 if key in ("power", "saving") else row[key]) for key, _, form in columns])
    widths = [max(len(line[index]) for line in cells) for index in range(len(columns))]
    numeric = {"bits", "duty", "area", "power", "saving"}
    lines = []
    for number, line in enumerate(cells):
        text = "  ".join(value.rjust(widths[index]) if columns[index][0] in numeric else value.ljust(widths[index])
                         for index, value in enumerate(line))
        lines.append(text.rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


# Module of a row's unit, the four sites' copies together
def unit_module(unit):
    if " + " in unit:
        return "several units"
    return re.sub(r"^(\w+\[\d+\]\.)+", "", unit).replace("u_", "", 1)


def by_module(rows):
    return sorted(rows, key=lambda row: natural(re.sub(r"\[\d+\]", "", row["unit"])))


# Rows added up by the unit's module
def unit_summary(rows):
    units = collections.OrderedDict()
    for row in by_module(rows):
        name = unit_module(row["unit"])
        found = units.setdefault(name, [0, 0, 0.0, 0.0])
        found[0] += 1
        found[1] += row["bits"]
        found[2] += row["power"]
        found[3] += row["saving"]
    lines = ["%-16s %5s %6s %14s %12s" % ("by unit", "rows", "bits", "R46 flops mW", "saving mW")]
    for name, (count, bits, power, saving) in units.items():
        lines.append("%-16s %5d %6d %14.3f %12.3f" % (name, count, bits, power * 1e3, saving * 1e3))
    return lines


def top_cycles(record, duties, run_log):
    top_gate = record["top_gate"]
    if top_gate not in duties:
        raise TableError("%s: no count of the top's gate %s" % (run_log, top_gate))
    return duties[top_gate]


def gate_duty(gate, duties, open_cycles, run_log):
    if gate["gate"] not in duties:
        raise TableError("gate %s: duty not measured (no count in %s)" % (gate["gate"], run_log))
    clocks, pulses = duties[gate["gate"]]
    if clocks != open_cycles:
        raise TableError("gate %s saw %d clock edges, the top's gate passed %d" % (gate["gate"], clocks, open_cycles))
    return pulses / clocks


def table(args):
    with open(need(args.groups)) as handle:
        record = json.load(handle)
    duties, loads = read_run(args.run_log, record)
    cells = read_liberty(args.liberty)
    baseline = Baseline(args, cells)
    gate_cell = record["gated"][0]["cell"] if record["gated"] else "ICGx1_ASAP7_75t_L"
    gate_watts, gate_count = gate_power(args.r46_site_power, gate_cell)

    core_cycles, open_cycles = top_cycles(record, duties, args.run_log)

    # GATED GROUPS
    gated_rows = []
    for gate in record["gated"]:
        duty = gate_duty(gate, duties, open_cycles, args.run_log)
        gated_rows.append(row_for(gate["registers"], gate["sources"], duty, baseline, gate_watts, 1))

    # GROUPS THAT KEEP THEIR MULTIPLEXERS
    # Bits of one register whose enables loaded in the same cycles count make a group. Bits left in groups
    # under the least that synthesis gates go together, with the duty of the busiest (for a counter, the
    # enable of its lowest bit).
    terms = {term["term"]: term for term in record["terms"]}
    counts = {}
    for number in terms:
        if number not in loads:
            raise TableError("enable %d of %s: duty not measured (no count in %s)"
                             % (number, ", ".join(terms[number]["roots"]), args.run_log))
        cycles, counted = loads[number]
        if cycles != open_cycles:
            raise TableError("enable %d counted %d cycles, the top's gate passed %d" % (number, cycles, open_cycles))
        counts[number] = counted
    bases = collections.OrderedDict()
    for bit in record["kept"]:
        bases.setdefault(bit["base"], []).append(bit)
    kept_rows = []
    min_bits = record["min_bits"]
    for base, bits in bases.items():
        clusters = collections.OrderedDict()
        for bit in bits:
            clusters.setdefault(counts[bit["term"]], []).append(bit)
        large = [members for members in clusters.values() if len(members) >= min_bits]
        small = [bit for members in clusters.values() if len(members) < min_bits for bit in members]
        parts = [(members, False) for members in large]
        if small:
            parts.append((small, len({counts[bit["term"]] for bit in small}) > 1))
        for members, mixed in parts:
            used = sorted({bit["term"] for bit in members})
            duty = max(counts[term] for term in used) / open_cycles
            sources = [source for term in used for source in terms[term]["sources"]]
            registers = [bit["register"] for bit in members]
            row = row_for(registers, sources, duty, baseline, gate_watts, math.ceil(len(registers) / record["max_bits"]))
            if len(registers) < min_bits:
                row["reason"] = "small set"
            elif row["pins"]:
                row["reason"] = "enable from pins"
            else:
                row["reason"] = "late or untimed enable"
            if mixed:
                row["reason"] += ", bits of several enables, duty of the busiest"
            own = {re.sub(r"\[\d+\]$", "", name) for source in sources for kind, name in source["leaves"] if kind == "register"}
            if base in own:
                row["reason"] += ", rests on its own bits, so the duty is a lower bound"
            kept_rows.append(row)
    unresolved_bits = sum(len(entry["flops"]) for entry in record["unresolved"])
    for entry in record["unresolved"]:
        for flop in entry["flops"]:
            baseline.flop_power(register_name(flop))

    gated_rows.sort(key=lambda row: (natural(row["unit"]), natural(row["group"])))
    kept_rows.sort(key=lambda row: (natural(row["unit"]), natural(row["group"])))
    gated_saving = sum(row["saving"] for row in gated_rows)
    kept_saving = sum(row["saving"] for row in kept_rows)
    target_w = args.target_mw * 1e-3

    # OUTPUT
    out = []
    out.append("Enable table of the top's fine clock gates, release 2.1")
    out.append("Generated by scripts/enable_table.py (make enable-table); do not edit by hand.")
    out.append("")
    out.append("Synthesis of the top with its fine gates, run at gate level with the partitions as RTL on the power")
    out.append("check's workload (%s), core_clk at %s." % (record["workload"], record["plusargs"][-1].split("=", 1)[1] + " ns"))
    out.append("The workload took %d core_clk cycles, %d of them (%.1f%%) with the top's gate %s open."
               % (core_cycles, open_cycles, 100.0 * open_cycles / core_cycles, record["top_gate"]))
    out.append("")
    out.append("- duty: cycles in which the gate passes a clock edge, over the cycles with the top's gate open. Each")
    out.append("  register that keeps its multiplexer has a counter of the cycles in which its next value is not its")
    out.append("  own, worked out from the logic before its D pin with its own value at 0 and at 1. That is exactly")
    out.append("  its enable behind a plain hold multiplexer, and a lower bound where the next value also rests on")
    out.append("  the register's own bits (counters, sums). Bits of one register whose counts agree form a group, which")
    out.append("  can join two enables of equal duty; bits left in groups under %d go together with the busiest duty." % record["min_bits"])
    out.append("- enable: the registers, partition pins and ports in the fan-in cone of the gate's enable net; a")
    out.append("  single name where the net is that signal through buffers (! where inverted), else f(...). Names")
    out.append("  inside the row's unit are given without the unit's path.")
    out.append("- known: the enable is combinational from these sources in the cycle it is used, with the logic depth.")
    out.append("- freed um2: area of the cells on each register's own feedback into D that feed nothing else, in run")
    out.append("  R46's synthesized netlist, for registers that had an enable there. This counts the hold multiplexer,")
    out.append("  and for a counter with an enable also the increment cell that shares its path.")
    out.append("- R46 flops uW: total power of the group's flops in run R46's power check (per-instance table).")
    out.append("- saving uW: R46 flops uW x (1 - duty) - gates x %.3f uW, the mean power of the partition's %d"
               % (gate_watts * 1e6, gate_count))
    out.append("  %s fine gates in run R46's power check, taken as each new gate's own power (an estimate)." % gate_cell)
    out.append("  A group that keeps its multiplexers would need one gate per %d bits." % record["max_bits"])
    out.append("- The share of the top's clock tree that feeds the partitions' taps is not counted as recoverable,")
    out.append("  nor is the saving in the tree below each new gate.")
    out.append("")
    out.append("GATED GROUPS (one row per fine gate that synthesis inserted)")
    out.append("")
    out += format_rows(gated_rows)
    out.append("")
    out.append("%d gates over %d bits, freed %.1f um2, R46 flops %.3f mW, expected saving %.3f mW against the %.1f mW"
               % (len(gated_rows), sum(row["bits"] for row in gated_rows), sum(row["area"] for row in gated_rows),
                  sum(row["power"] for row in gated_rows) * 1e3, gated_saving * 1e3, args.target_mw))
    out.append("that the target needs (%.0f%% of it)." % (100.0 * gated_saving / target_w))
    out.append("")
    out += unit_summary(gated_rows)
    out.append("")
    out.append("GROUPS THAT KEEP THEIR MULTIPLEXERS (registers with an enable behind no fine gate)")
    out.append("")
    out += format_rows(kept_rows, [("reason", "reason", "%s")])
    out.append("")
    out.append("%d groups over %d bits, R46 multiplexers %.1f um2, R46 flops %.3f mW; gated, they would save %.3f mW more."
               % (len(kept_rows), sum(row["bits"] for row in kept_rows), sum(row["area"] for row in kept_rows),
                  sum(row["power"] for row in kept_rows) * 1e3, kept_saving * 1e3))
    out.append("")
    out += unit_summary(kept_rows)
    out.append("")
    if record["unresolved"]:
        out.append("Not resolved (no duty measured, not counted above), %d bits:" % unresolved_bits)
        by_register = collections.OrderedDict()
        for entry in record["unresolved"]:
            found = by_register.setdefault(entry["register"], [0, []])
            found[0] += len(entry["flops"])
            if entry["reason"] not in found[1]:
                found[1].append(entry["reason"])
        for register, (bits, reasons) in by_register.items():
            out.append("  %s: %d bit%s, %s" % (register, bits, "" if bits == 1 else "s", "; ".join(reasons)))
    else:
        out.append("Every register with an enable behind no fine gate was resolved.")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("enable table %s: %d gates over %d bits, expected %.2f mW of %.1f mW; multiplexer groups %d bits, %.2f mW more"
          % (args.out, len(gated_rows), sum(row["bits"] for row in gated_rows), gated_saving * 1e3, args.target_mw,
             sum(row["bits"] for row in kept_rows), kept_saving * 1e3))


# MEASURED SAVING
# A layout is its power table with the netlist that the power check read. The netlist gives each fine gate
# its flops and picks out the clock buffers: buffers and inverters that a clock port of the constraints
# reaches through buffers, inverters and clock gates alone.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLASSES = ["flops", "clock gates", "clock buffers", "other logic", "fill and tap cells", "macros and partitions"]
OWN_CLASSES = 4


def clock_ports(paths):
    ports = []
    for path in paths:
        for line in read_text(need(path)).splitlines():
            if re.match(r"\s*create_clock\b", line):
                match = re.search(r"\[get_ports \{?([\w\[\]]+)\}?\]", line)
                if not match:
                    raise TableError("%s: clock without a port: %s" % (path, line.strip()))
                ports.append(match.group(1))
    if not ports:
        raise TableError("no create_clock in %s" % " ".join(paths))
    return sorted(set(ports))


class Layout:
    def __init__(self, name, power_path, netlist_path, lefs, clocks):
        self.name = name
        self.power_path = power_path
        self.power = read_power(power_path)
        try:
            modules, top = load([need(netlist_path)], [need(path) for path in lefs])
        except NetlistError as error:
            raise TableError(str(error))
        self.netlist_path = netlist_path
        self.module = modules[top]
        self.registers = collections.defaultdict(list)
        for instance, (cell, _) in self.power.items():
            if is_flop(cell):
                self.registers[register_name(instance)].append(instance)
        self.behind = collections.defaultdict(list)
        for instance, (cell, pins) in self.module.instances.items():
            if is_flop(cell) and "CLK" in pins:
                _, gates = clock_path(self.module, instance)
                if gates and not gates[0].endswith(WRAPPED_GATE):
                    self.behind[gates[0]].append(instance)
        self.clock_buffers = self.clock_network(clocks)

    def outputs(self, instance):
        pins = self.module.instances[instance][1]
        return [net for pin, net in pins.items() if self.module.drivers.get(net) == (instance, pin)]

    # Clock buffers, each with the fine gate above it (None where there is none)
    def clock_network(self, clocks):
        for port in clocks:
            if self.module.ports.get(port) != "input":
                raise TableError("%s: clock %s is no input port" % (self.netlist_path, port))
        buffers = {}
        pending = [(port, None) for port in clocks]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.module.loads.get(net, []):
                if instance == "":
                    continue
                cell = self.module.instances[instance][0]
                if through_pin(cell)[0] == pin:
                    buffers[instance] = gate
                    owner = gate
                elif is_clock_gate(cell) and pin == "CLK":
                    owner = gate if instance.endswith(WRAPPED_GATE) else instance
                else:
                    continue
                pending += [(output, owner) for output in self.outputs(instance)]
        return buffers

    def flop(self, register):
        found = self.registers.get(register, [])
        if not found:
            raise TableError("register %s has no flop in %s's power table %s" % (register, self.name, self.power_path))
        if len(found) > 1:
            raise TableError("register %s has %d flops in %s's power table (%s)" % (register, len(found), self.name, ", ".join(found)))
        return found[0]

    def flop_power(self, register):
        return self.power[self.flop(register)][1]

    def gate_power(self, gate, label):
        if gate not in self.power:
            raise TableError("group %s of fine gate %s is missing from %s's power table %s" % (label, gate, self.name, self.power_path))
        cell, watts = self.power[gate]
        if not is_clock_gate(cell):
            raise TableError("%s's power table gives fine gate %s as %s" % (self.name, gate, cell))
        return watts

    def tree_power(self, gate):
        return sum(self.power[instance][1] for instance, owner in self.clock_buffers.items() if owner == gate)

    # Cells and power by class. Every cell of the netlist must be in the table with the same cell type, and
    # the other way round, so that the classes come from the layout that the power check read.
    def classes(self):
        netlist = {name: cell for name, (cell, _) in self.module.instances.items() if cell != "assign"}
        missing = sorted(set(netlist) - set(self.power), key=natural)
        extra = sorted(set(self.power) - set(netlist), key=natural)
        changed = sorted((name for name in netlist if name in self.power and self.power[name][0] != netlist[name]), key=natural)
        for names, problem in ((missing, "missing from its power table"), (extra, "in its power table, not in its netlist"),
                               (changed, "of another cell type in its power table")):
            if names:
                raise TableError("%s: %d cells %s (%s) against %s" % (self.name, len(names), problem, shown(names), self.netlist_path))
        totals = collections.OrderedDict((name, [0, 0.0]) for name in CLASSES)
        for instance, (cell, watts) in self.power.items():
            if not STANDARD_CELL.search(cell):
                kind = "macros and partitions"
            elif PHYSICAL_CELL.match(cell):
                kind = "fill and tap cells"
            elif is_flop(cell):
                kind = "flops"
            elif is_clock_gate(cell):
                kind = "clock gates"
            elif instance in self.clock_buffers:
                kind = "clock buffers"
            else:
                kind = "other logic"
            totals[kind][0] += 1
            totals[kind][1] += watts
        return totals


def text_table(titles, rows, numeric):
    cells = [titles] + rows
    widths = [max(len(line[index]) for line in cells) for index in range(len(titles))]
    lines = []
    for number, line in enumerate(cells):
        lines.append("  ".join(value.rjust(widths[index]) if index >= numeric else value.ljust(widths[index])
                               for index, value in enumerate(line)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def wrapped(paragraph, bullet=""):
    return textwrap.wrap(paragraph, 108, initial_indent=bullet, subsequent_indent=" " * len(bullet), break_on_hyphens=False)


def class_line(name, before, after):
    return [name, "%d" % before[0], "%.3f" % (before[1] * 1e3), "%d" % after[0], "%.3f" % (after[1] * 1e3),
            "%+.3f" % ((after[1] - before[1]) * 1e3)]


def measured(args):
    with open(need(args.groups)) as handle:
        record = json.load(handle)
    if not record["gated"]:
        raise TableError("%s: no fine gates" % args.groups)
    duties, _ = read_run(args.run_log, record)
    _, open_cycles = top_cycles(record, duties, args.run_log)
    gate_watts, gate_count = gate_power(args.r46_site_power, record["gated"][0]["cell"])
    clocks = clock_ports(args.sdc)
    baseline = Layout("run R46", args.r46_power, args.r46_netlist, args.lef, clocks)
    release = Layout(args.name, args.release_power, args.release_netlist, args.lef, clocks)

    # GATED GROUPS
    # A group is its registers as synthesis gated them, and its gate is found by instance name. The layout
    # may hand registers between gates whose enables come from one net (the clock stage's regrouping), so
    # each register must stand behind one of the known fine gates in the release's netlist, and the gates
    # there must clock the table's registers and no others.
    known = {gate["gate"] for gate in record["gated"]}
    unknown = sorted(set(release.behind) - known, key=natural)
    if unknown:
        raise TableError("%s has fine gates that the enable table does not know: %s" % (args.name, shown(unknown)))
    behind = {}
    for gate_name, flops in release.behind.items():
        for flop in flops:
            behind[register_name(flop)] = gate_name
    table_registers = {name for gate in record["gated"] for name in gate["registers"]}
    if set(behind) != table_registers:
        raise TableError("the fine gates of %s's netlist clock other registers than the enable table's: %s"
                         % (args.name, shown(compress(sorted(set(behind) ^ table_registers, key=natural)))))
    regrouped = 0
    rows = []
    renamed = 0
    for gate in record["gated"]:
        registers = gate["registers"]
        _, unit, group = group_label(registers)
        label = "%s %s" % (unit, group)
        if gate["gate"] not in release.behind:
            raise TableError("group %s of fine gate %s is missing from %s's netlist %s" % (label, gate["gate"], args.name, args.release_netlist))
        regrouped += sum(1 for name in registers if behind[name] != gate["gate"])
        duty = gate_duty(gate, duties, open_cycles, args.run_log)
        before = sum(baseline.flop_power(name) for name in registers)
        after = sum(release.flop_power(name) for name in registers)
        own = release.gate_power(gate["gate"], label)
        renamed += sum(1 for name in registers if baseline.flop(name) != release.flop(name))
        expected = expected_saving(before, duty, gate_watts, 1)
        saving = before - (after + own)
        rows.append({"unit": unit, "group": group, "gate": gate["gate"], "bits": len(registers), "duty": duty,
                     "expected": expected, "before": before, "after": after, "own": own, "measured": saving,
                     "difference": saving - expected, "tree": release.tree_power(gate["gate"])})
    rows.sort(key=lambda row: (natural(row["unit"]), natural(row["group"])))
    baseline_classes = baseline.classes()
    release_classes = release.classes()

    # OUTPUT
    total = {key: sum(row[key] for row in rows) for key in ("bits", "expected", "before", "after", "own", "measured", "difference", "tree")}
    out = []
    out.append("Measured saving of the top's fine clock gates, %s against run R46" % args.name)
    out.append("Generated by scripts/enable_table.py (make gating-saving); do not edit by hand.")
    out.append("")
    out += wrapped("Both sides come from the sign-off's power check (per-instance table) on the same workload (%s), "
                   "run R46's top without fine gates and %s with them. The registers that keep their multiplexers "
                   "have no gate and are not measured here." % (record["workload"], args.name))
    out.append("")
    out += wrapped("duty and expected uW: as in the enable table, R46 flops uW x (1 - duty) - %.3f uW, the mean power "
                   "of the partition's %d %s fine gates in run R46's power check."
                   % (gate_watts * 1e6, gate_count, record["gated"][0]["cell"]), "- ")
    out += wrapped("R46 flops uW, %s flops uW: the group's flops in each power table. A flop is found by its "
                   "register's name, the instance name before the \"$\" that synthesis adds for the flop's kind. "
                   "The kind changes where a register gained an enable (from $_DFF_P_ to $_DFFE_PP_, for example), "
                   "which is so for %d of the %d bits here." % (args.short, renamed, sum(len(gate["registers"]) for gate in record["gated"])), "- ")
    out += wrapped("gate uW: the fine gate's own power in %s's table, found by its instance name. The layout may "
                   "hand registers between gates whose enables come from one net; here %d of the bits stand behind "
                   "another gate of their enable than synthesis gave them, and every bit stands behind a fine gate "
                   "of the table." % (args.short, regrouped), "- ")
    out += wrapped("measured uW: R46 flops uW - (%s flops uW + gate uW). difference uW: measured - expected."
                   % args.short, "- ")
    out += wrapped("tree uW: buffers and inverters between the gate and its flops in %s's clock tree. They are not "
                   "in the measured saving, and show in the clock buffers class below." % args.short, "- ")
    out.append("")
    out.append("GATED GROUPS (one row per fine gate)")
    out.append("")
    titles = ["unit", "group", "gate", "bits", "duty", "expected uW", "R46 flops uW", "%s flops uW" % args.short,
              "gate uW", "measured uW", "difference uW", "tree uW"]
    lines = [[row["unit"], row["group"], row["gate"], "%d" % row["bits"], "%.3f" % row["duty"]]
             + ["%.1f" % (row[key] * 1e6) for key in ("expected", "before", "after", "own", "measured", "difference", "tree")]
             for row in rows]
    out += text_table(titles, lines, 3)
    out.append("")
    out.append("%d gates over %d bits: expected %.3f mW, measured %.3f mW (difference %+.3f mW). The flops drew %.3f mW"
               % (len(rows), total["bits"], total["expected"] * 1e3, total["measured"] * 1e3, total["difference"] * 1e3,
                  total["before"] * 1e3))
    out.append("in run R46 and %.3f mW in %s, the gates %.3f mW, and the trees below the gates %.3f mW."
               % (total["after"] * 1e3, args.short, total["own"] * 1e3, total["tree"] * 1e3))
    out.append("")
    units = collections.OrderedDict()
    for row in by_module(rows):
        found = units.setdefault(unit_module(row["unit"]), collections.Counter())
        found["rows"] += 1
        for key in ("bits", "expected", "measured", "difference", "tree"):
            found[key] += row[key]
    lines = [[name, "%d" % found["rows"], "%d" % found["bits"]] + ["%.3f" % (found[key] * 1e3) for key in ("expected", "measured", "difference", "tree")]
             for name, found in units.items()]
    lines.append(["all", "%d" % len(rows), "%d" % total["bits"]] + ["%.3f" % (total[key] * 1e3) for key in ("expected", "measured", "difference", "tree")])
    out += text_table(["by unit", "rows", "bits", "expected mW", "measured mW", "difference mW", "tree mW"], lines, 1)
    out.append("")
    out.append("TOP'S OWN CELLS BY CLASS")
    out.append("")
    out += wrapped("Flops and clock gates are told by cell type. Clock buffers are the buffers and inverters that a "
                   "clock port of the constraints (%s) reaches through buffers, inverters and clock gates alone, in "
                   "each layout's netlist. Other logic is every other standard cell, tie, hold and spare cells "
                   "included. The SRAMs and partitions are not the top's own cells, and their power is only what "
                   "their Liberty views state." % ", ".join(clocks))
    out.append("")
    own_before = [sum(values[index] for values in list(baseline_classes.values())[:OWN_CLASSES]) for index in (0, 1)]
    own_after = [sum(values[index] for values in list(release_classes.values())[:OWN_CLASSES]) for index in (0, 1)]
    lines = [class_line(name, baseline_classes[name], release_classes[name]) for name in CLASSES[:OWN_CLASSES]]
    lines.append(class_line("top's own cells", own_before, own_after))
    lines += [class_line(name, baseline_classes[name], release_classes[name]) for name in CLASSES[OWN_CLASSES:]]
    lines.append(class_line("whole table", [sum(values[index] for values in baseline_classes.values()) for index in (0, 1)],
                            [sum(values[index] for values in release_classes.values()) for index in (0, 1)]))
    out += text_table(["class", "R46 cells", "R46 mW", "%s cells" % args.short, "%s mW" % args.short, "change mW"], lines, 1)
    out.append("")
    out.append("The clock gates of %s include its %d fine gates, %.3f mW." % (args.short, len(rows), total["own"] * 1e3))
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("gating saving %s: %d gates over %d bits, expected %.3f mW, measured %.3f mW; top's own cells %+.3f mW against run R46"
          % (args.out, len(rows), total["bits"], total["expected"] * 1e3, total["measured"] * 1e3,
             (own_after[1] - own_before[1]) * 1e3))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="netlist with duty counters, cell models and bench files")
    first.add_argument("--netlist", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--design", required=True)
    first.add_argument("--signoff", required=True, help="sign-off configuration with the [power] workload")
    first.add_argument("--top-gate", default="u_top_gate.u_icg")
    first.add_argument("--scope", default="dpc_top_tb.dut", help="the design's instance in the bench")
    first.add_argument("--min-bits", type=int, default=8)
    first.add_argument("--max-bits", type=int, default=64)
    first.add_argument("--out", required=True)
    second = commands.add_parser("table", help="the table from the run and run R46's figures")
    second.add_argument("--groups", required=True)
    second.add_argument("--run-log", required=True)
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--r46-netlist", required=True)
    second.add_argument("--r46-lef", nargs="+", required=True)
    second.add_argument("--r46-top-power", required=True)
    second.add_argument("--r46-site-power", required=True)
    second.add_argument("--target-mw", type=float, default=4.9)
    second.add_argument("--out", required=True)
    third = commands.add_parser("measured", help="each fine gate's measured saving from a release's power table")
    third.add_argument("--groups", required=True)
    third.add_argument("--run-log", required=True)
    third.add_argument("--lef", nargs="+", required=True)
    third.add_argument("--sdc", nargs="+", required=True, help="constraints whose create_clock ports root the clock trees")
    third.add_argument("--r46-power", required=True, help="run R46's per-instance power table of the top")
    third.add_argument("--r46-netlist", required=True, help="the netlist of run R46's layout that its power check read")
    third.add_argument("--r46-site-power", required=True)
    third.add_argument("--release-power", required=True)
    third.add_argument("--release-netlist", required=True)
    third.add_argument("--name", default="release 2.1")
    third.add_argument("--short", default="release", help="the release's name in column titles")
    third.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    steps = {"prepare": prepare, "table": table, "measured": measured}
    try:
        steps[args.command](args)
    except (TableError, NetlistError, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
