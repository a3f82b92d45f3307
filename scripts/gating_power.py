#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

CLASSES = ["flip-flops", "clock gates", "clock tree", "logic", "SRAMs", "partitions"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")
DUTY_BINS = [("<10%", 0.0, 0.1), ("10-50%", 0.1, 0.5), (">50%", 0.5, 1.01)]


class RecordError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise RecordError("missing file %s" % path)
    return path


# CELL KINDS
def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return STANDARD.search(cell) is None


def through_pins(cell):
    if re.match(r"^(BUF|HB|INV|CKINV)", cell):
        return "A", "Y"
    return None


# POWER TABLE
def read_power(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RecordError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                raise RecordError("%s:%d: unparsed line %r" % (path, number, line[:100]))
    if not rows:
        raise RecordError("%s: no rows" % path)
    return rows


# ACTIVITY
SETTING = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applier = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if applier or line.startswith("foreach "):
                applier.append(line)
                continue
            match = SETTING.match(line)
            try:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                raise RecordError("%s:%d: unparsed line %r" % (path, number, line[:100]))

    # The closing foreach block applies the settings, so a file cut short lacks it or leaves it open.
    text = "\n".join(applier)
    if not applier or text.count("{") != text.count("}") or applier[-1].strip() != "}":
        raise RecordError("%s: the closing block that applies the activity is missing or cut short" % path)
    return activity


def pin_activity(activity, instance, pin, run):
    key = "%s.%s" % (instance, pin)
    if key not in activity:
        raise RecordError("%s: no activity for pin %s" % (run, key))
    return activity[key]


# NETLIST
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^[ \t]*(input|output|inout|wire)\b[^;]*;", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(need(path)) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise RecordError("%s: expected one flat module" % path)
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        instances[unescape(name)] = (cell, pins)

    # Every statement must be read, so what is left after instances and declarations is the module frame.
    rest = DECLARATION.sub(" ", INSTANCE.sub(" ", text))
    rest = re.sub(r"\bendmodule\b", " ", rest).strip()
    if rest:
        raise RecordError("%s: unparsed netlist text %r" % (path, rest[:100]))
    return instances


# CLOCK TRACE
class ClockTree:
    def __init__(self, instances):
        self.instances = instances
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            through = through_pins(cell)
            if through and through[1] in pins:
                self.drivers[pins[through[1]]] = name
            elif is_gate(cell) and "GCLK" in pins:
                self.drivers[pins["GCLK"]] = name
        self.traced = {}
        self.tree_owner = {}
        self.parent = {}
        self.sinks = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin in self.clock_pins(cell, pins):
                self.parent[(name, pin)] = self.trace(pins[pin])
                self.sinks[self.parent[(name, pin)][0]].append((name, pin))

    @staticmethod
    def clock_pins(cell, pins):
        if is_macro(cell):
            return [pin for pin in pins if pin.endswith("clk")]
        return ["CLK"] if "CLK" in pins else []

    # Nearest clock gate above a net, or the root net where no gate is, marking the buffers passed
    def trace(self, net):
        passed = []
        found = None
        while net not in self.traced:
            driver = self.drivers.get(net)
            if driver is None:
                found = (None, net)
                break
            cell, pins = self.instances[driver]
            if is_gate(cell):
                found = (driver, None)
                break
            passed.append(net)
            if through_pins(cell)[0] not in pins:
                raise RecordError("clock buffer %s has no input" % driver)
            net = pins[through_pins(cell)[0]]
        else:
            found = self.traced[net]
        for net in passed:
            self.traced[net] = found
            self.tree_owner[self.drivers[net]] = found[0]
        return found

    # Gates above a clock pin, nearest first, and the root net
    def chain(self, name, pin="CLK"):
        gates = []
        gate, root = self.parent[(name, pin)]
        while gate is not None:
            gates.append(gate)
            gate, root = self.parent[(gate, "CLK")]
        return gates, root


# SIGN-OFF RUN
class Run:
    def __init__(self, folder):
        self.folder = folder
        self.power = read_power(os.path.join(folder, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.instances = read_netlist(os.path.join(folder, "layout", "final.v"))
        with open(need(os.path.join(folder, "report.json"))) as handle:
            report = json.load(handle)
        try:
            self.total_mw = report["figures"]["power_mw"]
            self.macro_mw = report["figures"]["macro_power_mw"]
            self.sequential_mw = report["figures"]["sequential_power_mw"]
            self.clock_mw = report["figures"]["clock_power_mw"]
            self.combinational_mw = report["figures"]["combinational_power_mw"]
            notes = report["checks"]["power"]["notes"]
        except KeyError as error:
            raise RecordError("%s: report.json has no power figure or section %s" % (folder, error))
        self.partition_mw = {}
        for note in notes:
            match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
            if match:
                self.partition_mw[match.group(1)] = float(match.group(2))

        # Rows and netlist
        for name, (cell, _) in self.instances.items():
            if name not in self.power:
                raise RecordError("%s: no power row for instance %s" % (folder, name))
        for name, (cell, watts) in self.power.items():
            if name not in self.instances and not (PHYSICAL.match(cell) and watts == 0.0):
                raise RecordError("%s: power row %s (%s) is not in the netlist" % (folder, name, cell))

        self.tree = ClockTree(self.instances)
        self.classify()

    def classify(self):
        self.kind = {}
        self.srams = []
        self.partitions = []
        for name, (cell, pins) in self.instances.items():
            if is_macro(cell):
                if cell in self.partition_mw:
                    kind = "partitions"
                    self.partitions.append(name)
                else:
                    kind = "SRAMs"
                    self.srams.append(name)
            elif is_gate(cell):
                kind = "clock gates"
            elif "CLK" in pins:
                kind = "flip-flops"
            elif name in self.tree.tree_owner:
                kind = "clock tree"
            else:
                kind = "logic"
            self.kind[name] = kind

        # Partition rows and the SRAM fixed term
        self.partition_rows_mw = sum(self.power[name][1] for name in self.partitions) * 1e3
        if self.partition_rows_mw != 0.0:
            raise RecordError("%s: partition rows carry %.4f mW beside their own runs' figures" % (
                self.folder, self.partition_rows_mw))
        partitions_mw = sum(self.partition_mw[self.instances[name][0]] for name in self.partitions)
        sram_rows_mw = sum(self.power[name][1] for name in self.srams) * 1e3
        self.sram_fixed_mw = self.macro_mw - partitions_mw - sram_rows_mw
        if self.sram_fixed_mw < -0.01 or (self.sram_fixed_mw > 0.01 and not self.srams):
            raise RecordError("%s: macro power %.3f mW does not split into SRAM rows and partitions" % (
                self.folder, self.macro_mw))

        self.class_mw = collections.Counter()
        self.class_cells = collections.Counter()
        for name, kind in self.kind.items():
            self.class_mw[kind] += self.power[name][1] * 1e3
            self.class_cells[kind] += 1
        self.class_mw["partitions"] += partitions_mw
        if self.srams:
            self.class_mw["SRAMs"] += self.sram_fixed_mw
        added = sum(self.class_mw.values())
        self.mismatch_mw = added - self.total_mw
        if abs(added - self.total_mw) > 1e-6 * self.total_mw:
            raise RecordError("%s: classes add up to %.4f mW, the report says %.4f mW" % (
                self.folder, added, self.total_mw))

    def watts(self, name):
        if name not in self.power:
            raise RecordError("%s: no power row for %s" % (self.folder, name))
        return self.power[name][1]

    def gates(self):
        gates = {}
        for name, (cell, _) in self.instances.items():
            if not is_gate(cell):
                continue
            below = self.tree.sinks.get(name, [])
            if below and all(self.kind[sink] == "SRAMs" for sink, _ in below):
                depth = "SRAM"
            elif self.tree.parent[(name, "CLK")][0] is not None or name.startswith("clockgate$"):
                depth = "fine"
            else:
                depth = "regional"
            gates[name] = depth
        return gates


# REGISTER RECORD
def check_registers(path, run):
    kept = set()
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in ("kept", "removed"):
                raise RecordError("%s:%d: unparsed line %r" % (path, number, line[:100]))
            if fields[1] == "removed":
                continue
            instance, detail = fields[2], fields[5]
            match = re.match(r"behind the clock gate (\S+)$", detail)
            if detail != "-" and not match:
                raise RecordError("%s:%d: unparsed detail %r" % (path, number, detail))
            if run.kind.get(instance) != "flip-flops":
                raise RecordError("%s:%d: register %s is no flip-flop of the netlist" % (path, number, instance))
            recorded = match.group(1) if match else None
            traced = run.tree.parent[(instance, "CLK")][0]
            if recorded != traced:
                raise RecordError("%s:%d: %s is behind %s in the record and behind %s in the netlist" % (
                    path, number, instance, recorded, traced))
            kept.add(instance)
    flops = {name for name, kind in run.kind.items() if kind == "flip-flops"}
    if kept != flops:
        raise RecordError("%s: %d kept registers, the netlist has %d flip-flops" % (path, len(kept), len(flops)))
    print("Register record %s agrees with the netlist on the gate of every one of %d flip-flops." % (
        path, len(flops)))


# LIBERTY
def group(text, head):
    match = re.search(head + r"\s*\{", text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[match.end():index]
    return None


def clock_energy_joules(path, cell):
    with open(need(path)) as handle:
        text = handle.read()
    units = re.search(r'voltage_unit\s*:\s*"1V"', text) and re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    if not units:
        raise RecordError("%s: expected voltage_unit 1V and capacitive_load_unit (1,pf)" % path)
    pin = group(text, r"cell\s*\(\s*\"?%s\"?\s*\)" % cell)
    pin = group(pin, r"pin\s*\(\s*\"?clk\"?\s*\)") if pin else None
    if not pin:
        raise RecordError("%s: no pin clk in cell %s" % (path, cell))
    energies = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", pin)
        if not table:
            raise RecordError("%s: no %s on pin clk of %s" % (path, edge, cell))
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            raise RecordError("%s: %s of clk depends on slew, which this estimate does not model" % (path, edge))
        # Liberty energy is in capacitance unit times voltage unit squared, here pF x V^2 = pJ.
        energies[edge] = values.pop() * 1e-12
    return energies["rise_power"], energies["fall_power"]


# REPORT
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                               for index, value in enumerate(row)))


def milliwatts(value):
    return "%.3f" % value


def print_classes(after, before):
    runs = [run for run in (before, after) if run]
    print("\nPOWER BY CLASS (mW)")
    rows = []
    for kind in CLASSES + ["total"]:
        if kind != "total" and not any(run.class_cells[kind] for run in runs):
            rows.append([kind] + ["-", "-"] * len(runs) + (["-", "-"] if before else []))
            continue
        row = [kind]
        values = []
        for run in runs:
            cells = sum(run.class_cells.values()) if kind == "total" else run.class_cells[kind]
            values.append(run.total_mw if kind == "total" else run.class_mw[kind])
            row += [cells, milliwatts(values[-1])]
        if before:
            change = values[1] - values[0]
            row += ["%+.3f" % change, "%+.1f%%" % (100 * change / values[0]) if values[0] else "new"]
        rows.append(row)
    header = ["class"] + (["cells", "before"] if before else []) + ["cells", "after" if before else "mW"]
    header += ["change", "change"] if before else []
    table(header, rows)

    # Notes and the report's own groups
    for run, label in ((before, "before"), (after, "after" if before else "this run")):
        if not run:
            continue
        print("  %s: report groups sequential %.3f, clock %.3f (clock tree and gates here %.3f), combinational %.3f" % (
            label, run.sequential_mw, run.clock_mw, run.class_mw["clock tree"] + run.class_mw["clock gates"],
            run.combinational_mw))
        if run.partitions:
            print("  %s: %d partition rows in instances.tsv carry 0 mW, each counts with %s mW of its own run" % (
                label, len(run.partitions), ", ".join("%s %.2f" % item for item in run.partition_mw.items())))
        if run.srams:
            print("  %s: SRAM fixed term %.3f mW (%.3f mW each), the report's macro power less the rows and partitions" % (
                label, run.sram_fixed_mw, run.sram_fixed_mw / len(run.srams)))


def print_gates(after, before):
    gates = after.gates()
    depths = collections.Counter(gates.values())
    print("\nCLOCK GATES")
    print("  %d regional or always-enabled, %d fine, %d SRAM gates" % (
        depths["regional"], depths["fine"], depths["SRAM"]))
    flops = [name for name, kind in after.kind.items() if kind == "flip-flops"]
    fine = [gate for gate, depth in gates.items() if depth == "fine"]

    # Flip-flops by clock root and regional gate
    regions = collections.defaultdict(collections.Counter)
    for flop in flops:
        above, root = after.tree.chain(flop)
        region = [gate for gate in above if gates[gate] == "regional"]
        key = root + (" / " + region[-1] if region else "")
        regions[key]["flops"] += 1
        regions[key]["fine"] += bool(above) and gates[above[0]] == "fine"
    rows = [[key, counts["flops"], counts["fine"], "%.1f%%" % (100.0 * counts["fine"] / counts["flops"])]
            for key, counts in sorted(regions.items())]
    gated = sum(counts["fine"] for counts in regions.values())
    rows.append(["all", len(flops), gated, "%.1f%%" % (100.0 * gated / len(flops))])
    table(["clock / regional gate", "flip-flops", "behind a fine gate", "share"], rows)
    if not fine:
        return

    # Per fine gate
    rows = []
    units = collections.defaultdict(collections.Counter)
    bins = collections.Counter()
    for gate in sorted(fine, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        members = [sink for sink, _ in after.tree.sinks[gate] if after.kind[sink] == "flip-flops"]
        if not members:
            raise RecordError("%s: fine gate %s drives no flip-flop" % (after.folder, gate))
        unit = "+".join(sorted({member.split(".")[0] for member in members}))
        duty = pin_activity(after.activity, gate, "ENA", after.folder)[1]
        clock_in = pin_activity(after.activity, gate, "CLK", after.folder)[0]
        clock_out = pin_activity(after.activity, gate, "GCLK", after.folder)[0]
        flops_mw = sum(after.watts(member) for member in members) * 1e3
        tree_mw = sum(after.watts(name) for name, owner in after.tree.tree_owner.items() if owner == gate) * 1e3
        gate_mw = after.watts(gate) * 1e3
        edges = "%.3f" % (clock_out / clock_in) if clock_in else "no clock"
        row = [gate, unit, len(members), "%.3f" % duty, edges, "%.4f" % flops_mw,
               "%.4f" % (gate_mw + tree_mw)]
        totals = units[unit]
        totals["gates"] += 1
        totals["flops"] += len(members)
        totals["after"] += flops_mw + gate_mw + tree_mw
        if before:
            before_mw = sum(before.watts(member) for member in members) * 1e3
            expected = before_mw * (1 - duty)
            actual = before_mw - (flops_mw + gate_mw + tree_mw)
            row += ["%.4f" % before_mw, "%.4f" % expected, "%.4f" % actual]
            totals["before"] += before_mw
            totals["expected"] += expected
            totals["actual"] += actual
        rows.append(row)
        for label, low, high in DUTY_BINS:
            if low <= duty < high:
                bins[(label, "gates")] += 1
                bins[(label, "flops")] += len(members)

    print("\nFINE GATES (duty: ENA static probability; edges: GCLK over CLK toggles; power in mW)")
    header = ["gate", "unit", "flops", "duty", "edges", "flops", "gate+tree"]
    header += ["flops before", "expected", "actual"] if before else []
    table(header, rows)

    print("\nDUTY HISTOGRAM")
    table(["duty", "gates", "flops"], [[label, bins[(label, "gates")], bins[(label, "flops")]] for label, _, _ in DUTY_BINS])

    print("\nBY UNIT (mW; expected = flops before x (1 - duty), actual = flops before - flops, gate and tree after)")
    header = ["unit", "gates", "flops", "after"] + (["before", "expected", "actual"] if before else [])
    rows = []
    for unit, totals in sorted(units.items()):
        row = [unit, totals["gates"], totals["flops"], "%.3f" % totals["after"]]
        if before:
            row += ["%.3f" % totals["before"], "%.3f" % totals["expected"], "%.3f" % totals["actual"]]
        rows.append(row)
    total = collections.Counter()
    for totals in units.values():
        total.update(totals)
    row = ["all", total["gates"], total["flops"], "%.3f" % total["after"]]
    if before:
        row += ["%.3f" % total["before"], "%.3f" % total["expected"], "%.3f" % total["actual"]]
    table(header, rows + [row])


def print_srams(after, before, liberty_folder):
    reference = before or after
    if not reference.srams:
        return
    energies = {}
    for name in reference.srams:
        cell = reference.instances[name][0]
        if cell not in energies:
            energies[cell] = clock_energy_joules(os.path.join(liberty_folder, cell + ".lib"), cell)
    print("\nSRAM CLOCKS (duty: ce_in static probability of %s; clock term: Liberty clk energy x clk edges; mW)" % (
        "the before run" if before else "this run"))
    rows = []
    sums = collections.Counter()
    gates = after.gates()
    for name in sorted(reference.srams):
        cell = reference.instances[name][0]
        rise, fall = energies[cell]
        duty = pin_activity(reference.activity, name, "ce_in", reference.folder)[1]
        toggles = pin_activity(reference.activity, name, "clk", reference.folder)[0]
        term = toggles / 2 * (rise + fall) * 1e3
        row = [name, "%.3f" % duty, "%.4g" % toggles, "%.3f" % term, "%.3f" % (term * (1 - duty))]
        sums["term"] += term
        sums["expected"] += term * (1 - duty)
        if before:
            if name not in after.srams:
                raise RecordError("%s: no SRAM %s" % (after.folder, name))
            after_term = pin_activity(after.activity, name, "clk", after.folder)[0] / 2 * (rise + fall) * 1e3
            gate = after.tree.parent[(name, "clk")][0]
            if gate and gates[gate] == "SRAM":
                gate_mw = after.watts(gate) * 1e3
                row += ["%.3f" % after_term, gate, "%.4f" % gate_mw]
            else:
                gate_mw = 0.0
                row += ["%.3f" % after_term, "none", "-"]
            actual = term - after_term - gate_mw
            row.append("%.3f" % actual)
            sums["actual"] += actual
        rows.append(row)
    header = ["SRAM", "duty", "clk toggles/s", "clock term", "expected saving"]
    header += ["clock term after", "gate", "gate mW", "actual saving"] if before else []
    total = ["all", "", "", "%.3f" % sums["term"], "%.3f" % sums["expected"]]
    total += ["", "", "", "%.3f" % sums["actual"]] if before else []
    table(header, rows + [total])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off folder of the run to measure")
    parser.add_argument("--before", help="sign-off folder of the run to compare with")
    parser.add_argument("--registers", help="synthesis register record of the run")
    parser.add_argument("--liberty", help="folder of the SRAM Liberty views (default $PLATFORM_DIR/lib/NLDM)")
    args = parser.parse_args()

    try:
        after = Run(args.run)
        before = Run(args.before) if args.before else None
        print("Run %s: %.3f mW" % (args.run, after.total_mw))
        if before:
            print("Before %s: %.3f mW" % (args.before, before.total_mw))
        if args.registers:
            check_registers(args.registers, after)
        print_classes(after, before)
        print_gates(after, before)
        if after.srams or (before and before.srams):
            liberty = args.liberty
            if liberty is None:
                if "PLATFORM_DIR" not in os.environ:
                    raise RecordError("no --liberty and no PLATFORM_DIR for the SRAM views")
                liberty = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
            print_srams(after, before, liberty)
    except RecordError as error:
        sys.exit("GATING POWER FAIL: %s" % error)


if __name__ == "__main__":
    main()
