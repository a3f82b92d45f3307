#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "scan"))

from netlist import is_clock_gate, is_flop, read_lef_directions, read_text

SPARE_NAME = re.compile(r"^(spare_(?:(grid)_\d+_\d+|([A-Za-z][A-Za-z0-9_]*?)_\d+))_(\d+|flop|tie_lo|tie_hi)$")
MASTER_NAME = re.compile(r"^([A-Z][A-Z0-9]*?)(x[0-9p]+[a-z]*)?_ASAP7_75t_([A-Z]+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLOP_INPUTS = ("D", "CLK", "SI", "SE")
PATCH_KINDS = ("spare", "rewire")

# Tap, filler and decap cells and the level's macros and partitions are not counted as its cells.
NOT_COUNTED = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "BLOCK")


class ReportError(Exception):
    pass


# LEF CLASSES AND SIZES
def lef_shapes(paths):
    shapes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                shapes[macro] = ["", 0.0, 0.0]
            elif macro and words[0] == "CLASS":
                shapes[macro][0] = " ".join(words[1:])
            elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                shapes[macro][1:] = [float(words[1]), float(words[3])]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return shapes


# DEF
class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.components = {}     # name -> (master, x, y, orient) in DEF units
        self.ports = {}          # port -> direction
        self.pins = {}           # component -> {pin: net}
        self.nets = {}           # net -> [(component, pin)], ports as ("PIN", port)


def section(text, name, path):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise ReportError("%s has no %s section" % (path, name))
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [words for words in statements if words]
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise ReportError("%s: %s line not parsed: %s" % (path, name, " ".join(words)[:100]))
    if len(statements) != int(match.group(1)):
        raise ReportError("%s declares %s %s and lists %d" % (path, match.group(1), name, len(statements)))
    return statements


def read_def(path):
    text = read_text(path)
    layout = Layout()
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    layout.design = match.group(1) if match else None
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match or not layout.design:
        raise ReportError("%s has no DESIGN or UNITS line" % path)
    layout.units = int(match.group(1))

    for words in section(text, "COMPONENTS", path):
        if len(words) < 3:
            raise ReportError("%s: component not parsed: %s" % (path, " ".join(words)[:100]))
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except ValueError:
                    raise ReportError("%s: place of %s not parsed" % (path, words[1]))
        if place is None:
            raise ReportError("%s: %s is not placed" % (path, words[1]))
        layout.components[words[1]] = (words[2],) + place

    for words in section(text, "PINS", path):
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
        if direction is None:
            raise ReportError("%s: port %s has no direction" % (path, words[1]))
        layout.ports[words[1]] = direction

    # Connections come before the first '+', and routing after it.
    for words in section(text, "NETS", path):
        net = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise ReportError("%s: net %s not parsed at '%s'" % (path, net, " ".join(words[index:index + 4])))
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        layout.nets[net] = connections
        for component, pin in connections:
            if component == "PIN":
                if pin not in layout.ports:
                    raise ReportError("%s: net %s reaches port %s, which PINS lacks" % (path, net, pin))
            elif component != "*":
                if component not in layout.components:
                    raise ReportError("%s: net %s reaches component %s, which COMPONENTS lacks" % (path, net, component))
                layout.pins.setdefault(component, {})[pin] = net
    return layout


def plain(name):
    return name.replace("\\", "")


# PINS AND NETS
class Connectivity:
    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions

    def direction(self, component, pin):
        if component == "PIN":
            # A port that brings a signal in drives its net inside the level.
            return {"input": "output", "output": "input"}.get(self.layout.ports[pin], "inout")
        master = self.layout.components[component][0]
        if master not in self.directions:
            raise ReportError("no LEF view of %s (%s)" % (master, component))
        if pin not in self.directions[master]:
            raise ReportError("no pin %s in the LEF view of %s (%s)" % (pin, master, component))
        return self.directions[master][pin]

    def drivers(self, net):
        return [(component, pin) for component, pin in self.layout.nets.get(net, [])
                if component != "*" and self.direction(component, pin) in ("output", "inout")]

    def loads(self, net, source):
        return [(component, pin) for component, pin in self.layout.nets.get(net, [])
                if component != "*" and (component, pin) != source and self.direction(component, pin) in ("input", "inout")]

    def others(self, net, source):
        return [(component, pin) for component, pin in self.layout.nets.get(net, [])
                if component != "*" and (component, pin) != source]


def pin_text(connection):
    component, pin = connection
    return "port %s" % pin if component == "PIN" else "%s/%s" % (plain(component), pin)


# Buffers and inverters between a clock pin and its clock gate
def trace_clock(connectivity, component):
    net = connectivity.layout.pins.get(component, {}).get("CLK")
    path = []
    for _ in range(256):
        if net is None:
            return None, "CLK has no net"
        drivers = connectivity.drivers(net)
        if len(drivers) != 1:
            return None, "clock net %s has %d drivers" % (plain(net), len(drivers))
        source, pin = drivers[0]
        if source == "PIN":
            return None, "clock traces to port %s through %d cells without a clock gate" % (pin, len(path))
        master = connectivity.layout.components[source][0]
        if is_clock_gate(master):
            return source, path
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            return None, "clock traces to %s (%s), not a buffer, inverter or clock gate" % (plain(source), master)
        path.append(source)
        net = connectivity.layout.pins[source].get("A")
    return None, "clock trace loops"


# Scan inputs and scan_out ports that a flop output reaches through buffers, and the loads that are
# neither
def scan_path(connectivity, net, source):
    layout = connectivity.layout
    ends = []
    stray = []
    pending = [(net, source, 0)]
    while pending:
        net, source, depth = pending.pop()
        for connection in connectivity.others(net, source):
            component, pin = connection
            if component == "PIN":
                scan = pin.startswith("scan_out") and layout.ports[pin] == "output"
            else:
                master = layout.components[component][0]
                if pin == "A" and re.match(r"^(BUF|HB)", master) and depth < 256:
                    output = layout.pins[component].get("Y")
                    if output is not None:
                        pending.append((output, (component, "Y"), depth + 1))
                    continue
                scan = pin == "SI" and is_flop(master)
            (ends if scan else stray).append(connection)
    return ends, stray


# SPARE CELLS
def gate_type(master):
    match = MASTER_NAME.match(master)
    if not match:
        return master, master
    return match.group(1), match.group(1) + (match.group(2) or "")


def flavour(master):
    match = MASTER_NAME.match(master)
    return FLAVOURS.get(match.group(3), match.group(3)) if match else "-"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tie_level(master):
    return "hi" if re.match(r"^(NOR|OR|OA)", master) else "lo"


class Cluster:
    def __init__(self, name, label):
        self.name = name
        self.label = label
        self.gates = []
        self.flops = []
        self.ties = {"lo": [], "hi": []}
        self.cells = []


def find_clusters(layout, shapes, failures):
    clusters = {}
    for component, (master, _, _, _) in sorted(layout.components.items()):
        if not component.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component)
        if not match:
            failures.append("%s: spare cell name not parsed" % plain(component))
            continue
        name, grid, label, role = match.groups()
        cluster = clusters.setdefault(name, Cluster(name, grid or label))
        cluster.cells.append(component)
        if master.startswith("TIELO") or master.startswith("TIEHI"):
            cluster.ties["lo" if master.startswith("TIELO") else "hi"].append(component)
            if role != "tie_" + ("lo" if master.startswith("TIELO") else "hi"):
                failures.append("%s: tie cell %s under the name of a %s" % (plain(component), master, role))
        elif is_flop(master):
            cluster.flops.append(component)
            if role != "flop":
                failures.append("%s: flop %s under the name of a gate" % (plain(component), master))
        else:
            cluster.gates.append(component)
            if not role.isdigit():
                failures.append("%s: gate %s under the name of a %s" % (plain(component), master, role))
        if master not in shapes:
            failures.append("%s: no LEF view of %s" % (plain(component), master))
    return clusters


def cell_centre(layout, shapes, component):
    master, x, y, orient = layout.components[component]
    _, width, height = shapes.get(master, ("", 0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def check_cluster(cluster, connectivity, args, listed, failures):
    layout = connectivity.layout
    pins = layout.pins
    if len(cluster.ties["lo"]) != 1 or len(cluster.ties["hi"]) != 1:
        failures.append("%s: %d TIELO and %d TIEHI cells, not one of each" % (
            cluster.name, len(cluster.ties["lo"]), len(cluster.ties["hi"])))
    tie_nets = {}
    for level, ties in cluster.ties.items():
        for tie in ties:
            output = "L" if level == "lo" else "H"
            net = pins.get(tie, {}).get(output)
            if net is None:
                failures.append("%s: tie output %s has no net" % (plain(tie), output))
                continue
            tie_nets[level] = net
            for connection in connectivity.others(net, (tie, output)):
                component, pin = connection
                own = component in cluster.cells and connectivity.direction(component, pin) == "input" and (
                    component in cluster.gates or (component in cluster.flops and pin == "D"))
                if not own:
                    failures.append("%s: tie net %s reaches %s" % (cluster.name, plain(net), pin_text(connection)))

    # Spare inputs
    for component in cluster.gates + cluster.flops:
        master = layout.components[component][0]
        if component in cluster.flops:
            inputs = FLOP_INPUTS
        else:
            inputs = sorted(pin for pin, direction in connectivity.directions.get(master, {}).items()
                            if direction == "input")
        for pin in inputs:
            net = pins.get(component, {}).get(pin)
            if net is None:
                failures.append("%s/%s: spare input floats (no net)" % (plain(component), pin))
                continue
            if not connectivity.drivers(net):
                failures.append("%s/%s: spare input floats (net %s has no driver)" % (plain(component), pin, plain(net)))
                continue
            if component in cluster.flops and pin != "D" or (component, pin) in listed:
                continue
            level = "lo" if component in cluster.flops else tie_level(master)
            if tie_nets.get(level) is not None and net != tie_nets[level]:
                failures.append("%s/%s: on net %s, not on the cluster's tie %s" % (
                    plain(component), pin, plain(net), level))

    # Spare outputs
    for component in cluster.gates + cluster.flops:
        master = layout.components[component][0]
        for pin, direction in sorted(connectivity.directions.get(master, {}).items()):
            if direction != "output":
                continue
            net = pins.get(component, {}).get(pin)
            if net is None or (component, pin) in listed:
                continue
            others = connectivity.others(net, (component, pin))
            if component in cluster.flops and pin == "QN":
                ends, stray = scan_path(connectivity, net, (component, pin))
                for connection in stray:
                    failures.append("%s/QN: load %s outside the scan path" % (plain(component), pin_text(connection)))
                if not ends:
                    failures.append("%s/QN: no scan path on net %s" % (plain(component), plain(net)))
                continue
            loads = connectivity.loads(net, (component, pin))
            if loads:
                failures.append("%s/%s: spare output has %d loads on net %s (%s)" % (
                    plain(component), pin, len(loads), plain(net), pin_text(loads[0])))
            elif others:
                failures.append("%s/%s: spare output shares net %s with %s" % (
                    plain(component), pin, plain(net), pin_text(others[0])))
        if component in cluster.flops and pins.get(component, {}).get("QN") is None:
            failures.append("%s/QN: no scan path (no net)" % plain(component))

    # Clock branch
    branches = {}
    for flop in cluster.flops:
        gate, path = trace_clock(connectivity, flop)
        if gate is None:
            failures.append("%s: %s" % (plain(flop), path))
            branches[flop] = "-"
            continue
        branches[flop] = plain(gate)
        expected = args.always_enabled.get(cluster.label, args.regional_gate)
        if plain(gate) != expected:
            failures.append("%s: clocked from %s, not %s" % (plain(flop), plain(gate), expected))
    if len(cluster.flops) != 1:
        failures.append("%s: %d spare flops, not one" % (cluster.name, len(cluster.flops)))
    return branches


# PATCH ROOM
def read_plan(path, level):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or not fields[4].strip().isdigit():
            raise ReportError("%s:%d: not a row of level, anchor, counter, type and count: %s" % (path, number, line.strip()))
        fields = [field.strip() for field in fields]
        if fields[0] == level:
            rows.append((fields[1], fields[2], fields[3], int(fields[4])))
    return rows


# A patch row may name a type, a sized type or a master, and counts against every size of its type.
def base_type(name):
    return re.sub(r"x[0-9p]+[a-z]*$", "", re.sub(r"_ASAP7_75t_[A-Z]+$", "", name))


def patch_room(layout, shapes, clusters, rows, radius, failures):
    print("Patch room: spare gates of each type, any size, whose cell centre lies within %.0f um of the" % radius)
    print("centre of the anchor's cells")
    needs = collections.OrderedDict()
    for anchor, counter, wanted, count in rows:
        entry = needs.setdefault((anchor, base_type(wanted)), [0, []])
        entry[0] += count
        entry[1].append(counter)
    gates = [component for cluster in clusters.values() for component in cluster.gates]
    centres = {}
    heading = "%-22s %-8s %-8s %8s %8s %7s  %s"
    print(heading % ("anchor", "centre", "type", "needs", "within", "share", "counters"))
    for (anchor, wanted), (count, counters) in needs.items():
        if anchor not in centres:
            prefix = anchor if anchor.endswith(".") else anchor + "."
            cells = [component for component in layout.components
                     if plain(component).startswith(prefix) and not component.startswith("spare_")]
            if not cells:
                failures.append("patch anchor %s: no placed cell" % anchor)
                centres[anchor] = None
            else:
                points = [cell_centre(layout, shapes, cell) for cell in cells]
                centres[anchor] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centre = centres[anchor]
        if centre is None:
            continue
        within = 0
        for component in gates:
            if gate_type(layout.components[component][0])[0] == wanted:
                x, y = cell_centre(layout, shapes, component)
                if math.hypot(x - centre[0], y - centre[1]) <= radius:
                    within += 1
        share = "%.0f%%" % (100.0 * count / within) if within else "-"
        print(heading % (anchor, "%.0f,%.0f" % centre, wanted, count, within, share, ", ".join(counters)))
        if 2 * count > within:
            failures.append("patch at %s needs %d %s, more than half of the %d within %.0f um" % (
                anchor, count, wanted, within, radius))
    print("")


# APPLIED GATE LIST
class PatchRow:
    def __init__(self, number, fields):
        self.number = number
        self.gate, self.kind, self.instance, self.cell, self.pin, self.net, self.base_net = fields


class Patch:
    def __init__(self, path):
        self.path = path
        self.rows = []
        self.by_pin = {}         # (instance, pin) -> row
        self.by_net = {}         # net without escapes -> {(instance, pin)}
        self.spares = {}         # spare instance -> gate
        for number, line in enumerate(read_text(path).splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if len(fields) != 7 or not all(fields) or fields[1] not in PATCH_KINDS or fields[5] == "-":
                raise ReportError("%s:%d: not a line of gate, kind (spare or rewire), instance, cell, pin, net "
                                  "and base net: %s" % (path, number, line.strip()[:120]))
            row = PatchRow(number, fields)
            key = (row.instance, row.pin)
            if key in self.by_pin:
                raise ReportError("%s:%d: %s/%s listed again (first on line %d)" % (
                    path, number, plain(row.instance), row.pin, self.by_pin[key].number))
            if row.kind == "spare" and self.spares.setdefault(row.instance, row.gate) != row.gate:
                raise ReportError("%s:%d: spare %s serves gates %s and %s" % (
                    path, number, plain(row.instance), self.spares[row.instance], row.gate))
            self.rows.append(row)
            self.by_pin[key] = row
            self.by_net.setdefault(plain(row.net), set()).add(key)
        if not self.rows:
            raise ReportError("%s lists no pin" % path)


def tie_nets(cluster, layout):
    nets = {}
    for level, ties in cluster.ties.items():
        for tie in ties:
            net = layout.pins.get(tie, {}).get("L" if level == "lo" else "H")
            if net is not None:
                nets[level] = net
    return nets


# Each listed pin must sit on its listed net, every pin of a taken spare must be listed, and the net that
# a taken spare drives must reach exactly the pins that the list puts on it.
def check_patch(patch, connectivity, clusters, failures):
    layout = connectivity.layout
    cluster_of = {component: cluster for cluster in clusters.values() for component in cluster.cells}
    for row in patch.rows:
        where = "%s:%d %s/%s" % (os.path.basename(patch.path), row.number, plain(row.instance), row.pin)
        if row.instance not in layout.components:
            failures.append("%s: no such instance in the layout" % where)
            continue
        master = layout.components[row.instance][0]
        if master != row.cell:
            failures.append("%s: listed as %s, placed as %s" % (where, row.cell, master))
            continue
        direction = connectivity.directions.get(master, {}).get(row.pin)
        if direction not in ("input", "output"):
            failures.append("%s: %s has no signal pin %s" % (where, master, row.pin))
            continue
        actual = layout.pins.get(row.instance, {}).get(row.pin)
        if actual is None or plain(actual) != plain(row.net):
            failures.append("%s: on net %s, listed on %s" % (where, plain(actual) if actual else "none", plain(row.net)))
        cluster = cluster_of.get(row.instance)
        if row.kind == "rewire":
            if cluster is not None:
                failures.append("%s: a rewire line on a spare cell" % where)
            continue
        if cluster is None:
            failures.append("%s: listed as a spare, but not a spare cell" % where)
            continue
        if row.instance not in cluster.gates:
            failures.append("%s: the list takes a spare %s, and this report checks taken spare gates only" % (
                where, "flop" if row.instance in cluster.flops else "tie cell"))
            continue
        if direction == "output" and row.base_net != "-":
            failures.append("%s: spare output listed with base net %s, not '-'" % (where, row.base_net))
        if direction == "input":
            tie = tie_nets(cluster, layout).get(tie_level(master))
            if tie is None or plain(tie) != plain(row.base_net):
                failures.append("%s: base net listed as %s, not the cluster's tie %s" % (
                    where, row.base_net, plain(tie) if tie else "(none)"))

    for component in sorted(patch.spares, key=natural):
        cluster = cluster_of.get(component)
        if component not in layout.components or cluster is None or component not in cluster.gates:
            continue
        master = layout.components[component][0]
        for pin, direction in sorted(connectivity.directions.get(master, {}).items()):
            if direction not in ("input", "output"):
                continue
            if (component, pin) not in patch.by_pin:
                failures.append("%s/%s: pin of a taken spare missing from the list" % (plain(component), pin))
                continue
            net = layout.pins.get(component, {}).get(pin)
            if direction != "output" or net is None:
                continue
            listed = patch.by_net.get(plain(net), set())
            for connection in connectivity.others(net, (component, pin)):
                if connection not in listed:
                    failures.append("%s/%s: taken spare drives net %s, which reaches %s, not in the list" % (
                        plain(component), pin, plain(net), pin_text(connection)))
            if not connectivity.loads(net, (component, pin)):
                failures.append("%s/%s: taken spare output drives no load on net %s" % (plain(component), pin, plain(net)))


# ROOM
class Spare:
    def __init__(self, layout, shapes, component, region):
        self.name = component
        self.master = layout.components[component][0]
        self.type = gate_type(self.master)[0]
        self.flavour = flavour(self.master)
        self.region = region
        self.centre = cell_centre(layout, shapes, component)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def room_left(spares, taken):
    regions = sorted({spare.region for spare in spares}, key=lambda region: (region == "grid", region))
    counts = collections.defaultdict(lambda: [0, 0])
    for spare in spares:
        counts[(spare.type, spare.flavour, spare.region)][0] += 1
        counts[(spare.type, spare.flavour, spare.region)][1] += spare.name not in taken
    print("Room left: free and placed spare gates per type, flavour and region, %s" % (
        "after the patch" if taken else "with no patch applied"))
    width = max(9, max(len(region) for region in regions) + 1)
    print("  %-8s %-5s" % ("type", "vt") + "".join("%*s" % (width, region) for region in regions) + "%*s" % (width, "all"))
    for kind, vt in sorted({(spare.type, spare.flavour) for spare in spares}):
        cells = [counts.get((kind, vt, region), [0, 0]) for region in regions]
        placed = sum(cell[0] for cell in cells)
        free = sum(cell[1] for cell in cells)
        print("  %-8s %-5s" % (kind, vt) + "".join("%*s" % (width, "%d/%d" % (cell[1], cell[0]) if cell[0] else "-")
                                              for cell in cells) + "%*s" % (width, "%d/%d" % (free, placed)))
    print("  %d of %d spare gates free" % (sum(spare.name not in taken for spare in spares), len(spares)))
    print("")


def read_room(path, level):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.rstrip("\n").split("\t")]
        try:
            length = float(fields[5]) if len(fields) == 6 else -1.0
        except ValueError:
            length = -1.0
        if len(fields) != 6 or "/" not in fields[1] or fields[4] not in FLAVOURS.values() or length <= 0:
            raise ReportError("%s:%d: not a row of level, counter pin, patch gate, spare type, flavour and "
                              "closing length: %s" % (path, number, line.strip()[:120]))
        if fields[0] == level:
            rows.append((fields[1], fields[2], base_type(fields[3]), fields[4], length))
    return rows


# The flop of a counter pin, named as in the RTL, whose placed name may carry the register's suffix
def find_register(layout, name):
    register = name.rpartition("/")[0]
    return [component for component in layout.components
            if plain(component) == register or plain(component).startswith(register + "$")]


# Gates that need spares of one type and flavour, each its own, as an augmenting path matching
def match_gates(candidates):
    owner = {}

    def place(gate, seen):
        for spare in candidates[gate]:
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or place(owner[spare], seen):
                owner[spare] = gate
                return True
        return False

    return [gate for gate in candidates if not place(gate, set())]


def room_per_pin(layout, shapes, spares, rows, patch, failures):
    print("Room per patched pin: free spare gates of the type and flavour that the pin needs whose cell centre")
    print("lies within the pin's closing length of its counter flop's cell centre, as wire length (dx + dy, um)")
    heading = "  %-34s %-24s %-5s %-5s %6s %9s %5s %8s  %s"
    print(heading % ("counter pin", "patch gate", "type", "vt", "length", "flop", "free", "nearest", "taken by the patch"))
    taken = set(patch.spares) if patch else set()
    free = [spare for spare in spares if spare.name not in taken]
    by_name = {spare.name: spare for spare in spares}
    gates = collections.OrderedDict()
    reported = set()
    for pin, gate, kind, vt, length in rows:
        found = find_register(layout, pin)
        if len(found) != 1:
            failures.append("room: %d placed cells for the counter pin %s" % (len(found), pin))
            continue
        flop = found[0]
        if pin.rpartition("/")[2] not in layout.pins.get(flop, {}):
            failures.append("room: %s has no connected pin %s" % (plain(flop), pin.rpartition("/")[2]))
            continue
        centre = cell_centre(layout, shapes, flop)
        fitting = [spare for spare in free if spare.type == kind and spare.flavour == vt]
        near = sorted((distance(centre, spare.centre), spare.name) for spare in fitting)
        within = [name for gap, name in near if gap <= length]
        nearest = "%.1f" % near[0][0] if near else "-"
        entry = gates.setdefault(gate, [kind, vt, None])
        if entry[:2] != [kind, vt]:
            failures.append("room: patch gate %s needs %s %s at one pin and %s %s at another" % (
                gate, entry[0], entry[1], kind, vt))
        entry[2] = set(within) if entry[2] is None else entry[2] & set(within)

        used = "-"
        if patch:
            spare_names = [name for name, served in patch.spares.items() if served == gate]
            rewire = patch.by_pin.get((flop, pin.rpartition("/")[2]))
            if rewire is not None and rewire.gate != gate:
                failures.append("room: the list drives %s from %s, not from %s" % (pin, rewire.gate, gate))
            if len(spare_names) != 1 or spare_names[0] not in by_name:
                if gate not in reported:
                    failures.append("room: the list takes %d spare gates for %s, which serves %s" % (
                        len(spare_names), gate, pin))
                reported.add(gate)
            else:
                spare = by_name[spare_names[0]]
                gap = distance(centre, spare.centre)
                used = "%s %s %s at %.1f" % (plain(spare.name), spare.type, spare.flavour, gap)
                if spare.type != kind or spare.flavour != vt or gap > length:
                    failures.append("room: %s takes %s (%s %s) at %.1f um for %s, which needs %s %s within %g um" % (
                        gate, plain(spare.name), spare.type, spare.flavour, gap, pin, kind, vt, length))
        elif not within:
            failures.append("room short at %s: no free %s %s within %g um of %s (nearest %s um)" % (
                pin, vt, kind, length, plain(flop), nearest))
        print(heading % (pin, gate, kind, vt, "%g" % length, "%.1f,%.1f" % centre, len(within), nearest, used))
    print("")

    # Distinct gates need distinct spares, which a count per pin does not show.
    if not patch and gates:
        short_gates = 0
        for kind, vt in sorted({(entry[0], entry[1]) for entry in gates.values()}):
            group = collections.OrderedDict((gate, sorted(entry[2], key=natural))
                                            for gate, entry in gates.items() if entry[:2] == [kind, vt])
            short = match_gates(group)
            reach = set(spare for within in group.values() for spare in within)
            if short:
                short_gates += len(short)
                failures.append("room short: %d patch gates each need their own %s %s within reach, %d such spares "
                                "are within reach of them, and %d gates get none (%s)" % (
                                    len(group), vt, kind, len(reach), len(short), ", ".join(short)))
        print("Room per patched pin: %d patch gates, %s" % (
            len(gates), "each with a spare of its own" if not short_gates else "%d without a spare of their own" % short_gates))
        print("")


# REPORT
def table(title, counter, total=None):
    print(title)
    for key, value in sorted(counter.items()):
        print("  %-28s %6d" % (key, value))
    if total is not None:
        print("  %-28s %6d" % ("total", total))
    print("")


def report(args, failures):
    for path in [args.def_path] + args.lef + [path for path in (args.patch_plan, args.patch_room, args.patch) if path]:
        if not os.path.isfile(path):
            raise ReportError("missing %s" % path)
    patch = Patch(args.patch) if args.patch else None
    listed = patch.by_pin if patch else {}
    directions = read_lef_directions(args.lef)
    shapes = lef_shapes(args.lef)
    layout = read_def(args.def_path)
    connectivity = Connectivity(layout, directions)
    clusters = find_clusters(layout, shapes, failures)
    if not clusters:
        raise ReportError("no spare cell in %s" % args.def_path)
    for label in args.always_enabled:
        if not any(cluster.label == label for cluster in clusters.values()):
            failures.append("no spare cluster with the always-enabled label %s" % label)

    # Clusters
    print("Spare cells of %s in %s" % (layout.design, args.def_path))
    print("")
    heading = "%-22s %-9s %-27s %5s  %-13s %-24s %s"
    print(heading % ("cluster", "region", "box (um)", "gates", "ties", "clock branch", "gate types"))
    by_type = collections.Counter()
    by_size = collections.Counter()
    by_region = collections.Counter()
    by_branch = collections.Counter()
    region_clusters = collections.Counter()
    spare_cells = 0
    for name in sorted(clusters, key=lambda name: (clusters[name].label == "grid", natural(name))):
        cluster = clusters[name]
        branches = check_cluster(cluster, connectivity, args, listed, failures)
        boxes = []
        for component in cluster.cells:
            master, x, y, orient = layout.components[component]
            _, width, height = shapes.get(master, ("", 0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / layout.units, y / layout.units, x / layout.units + width, y / layout.units + height))
        box = "%.2f,%.2f %.2f,%.2f" % (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                         max(b[2] for b in boxes), max(b[3] for b in boxes))
        types = collections.Counter(gate_type(layout.components[gate][0])[1] for gate in cluster.gates)
        for gate in cluster.gates:
            base, sized = gate_type(layout.components[gate][0])
            by_type[base] += 1
            by_size[sized] += 1
        by_region[cluster.label] += len(cluster.gates)
        region_clusters[cluster.label] += 1
        for flop in cluster.flops:
            by_branch[branches[flop]] += 1
        ties = "lo %d hi %d" % (len(cluster.ties["lo"]), len(cluster.ties["hi"]))
        flops = ", ".join(branches[flop] for flop in cluster.flops) or "no flop"
        print(heading % (name, cluster.label, box, len(cluster.gates), ties, flops,
                         " ".join("%s:%d" % item for item in sorted(types.items()))))
        spare_cells += len(cluster.cells)
    print("")

    # Counts
    spare_gates = sum(by_type.values())
    table("Spare gates by type", by_type, spare_gates)
    table("Spare gates by type and size", by_size, spare_gates)
    print("Spare gates by region")
    for label in sorted(by_region):
        print("  %-28s %6d in %d clusters" % (label, by_region[label], region_clusters[label]))
    print("")
    table("Spare flops by clock branch", by_branch, sum(by_branch.values()))

    level_cells = 0
    for component, (master, _, _, _) in layout.components.items():
        if component.startswith("spare_"):
            continue
        kind = shapes.get(master, ("",))[0]
        if not kind:
            failures.append("%s: no LEF class for %s" % (plain(component), master))
        elif not kind.startswith(NOT_COUNTED):
            level_cells += 1
    print("Spare gates: %d in %d clusters (%d spare cells with ties and flops), %d other cells in this layout" % (
        spare_gates, len(clusters), spare_cells, level_cells))

    # The share is taken of the synthesized netlist, whose size does not grow with repair and hold buffers.
    base = synthesized_cells(args.synthesized) if args.synthesized else level_cells
    share = 100.0 * spare_gates / base if base else 0.0
    print("Share: %d spare gates against %d cells of %s, %.2f%%" % (
        spare_gates, base, args.synthesized or "this layout", share))
    print("")
    if spare_gates == 0:
        failures.append("no spare gate")
    if share < args.min_share:
        failures.append("spare gates %.2f%% of the level's cells, below %.2f%%" % (share, args.min_share))

    # Patch and room
    if patch:
        before = len(failures)
        check_patch(patch, connectivity, clusters, failures)
        print("Applied gate list %s: %d pins, %d spare gates taken, %d pins of other cells rewired, %d findings" % (
            args.patch, len(patch.rows), len(patch.spares), sum(row.kind == "rewire" for row in patch.rows),
            len(failures) - before))
        print("")
    spares = [Spare(layout, shapes, gate, cluster.label) for cluster in clusters.values() for gate in cluster.gates]
    room_left(spares, set(patch.spares) if patch else set())
    if args.room_not_checked:
        if args.patch_room:
            failures.append("a room table and a reason for checking no room were both given")
        print("Room per patched pin: not checked, because %s." % args.room_not_checked)
        print("")
    elif args.patch_room:
        rows = read_room(args.patch_room, args.level)
        if not rows:
            failures.append("no row of level %s in %s" % (args.level, args.patch_room))
        else:
            room_per_pin(layout, shapes, spares, rows, patch, failures)
    else:
        failures.append("room per patched pin not checked: no room table given")

    if args.patch_plan:
        rows = read_plan(args.patch_plan, args.level)
        if not rows:
            failures.append("no row of level %s in %s" % (args.level, args.patch_plan))
        else:
            patch_room(layout, shapes, clusters, rows, args.radius, failures)
    else:
        failures.append("patch room not checked: no patch plan given")
    summary = "%s, %d spare gates (%.2f%%) and %d spare flops in %d clusters" % (
        layout.design, spare_gates, share, sum(by_branch.values()), len(clusters))
    if patch:
        summary += ", %d taken as listed in %s" % (len(patch.spares), args.patch)
    return summary


# Cell instances of a mapped Verilog netlist: statements that start with a cell name and an instance name
def synthesized_cells(path):
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                count += 1
    if count == 0:
        raise ReportError("no cell instance found in %s" % path)
    return count


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True, help="level name as in the patch plan's first column")
    parser.add_argument("--regional-gate", required=True, help="clock gate of every spare flop but the always-enabled ones")
    parser.add_argument("--always-enabled", action="append", default=[], metavar="LABEL=GATE",
                        help="cluster label whose spare flops sit on the given always-enabled clock gate")
    parser.add_argument("--min-share", type=float, default=1.4, help="least share of spare gates, in percent")
    parser.add_argument("--synthesized", help="synthesized netlist whose cell count the share is taken of")
    parser.add_argument("--patch-plan")
    parser.add_argument("--radius", type=float, default=40.0, help="patch room radius in um")
    parser.add_argument("--patch-room", help="table of the patched counter pins with the spare each needs")
    parser.add_argument("--room-not-checked", metavar="REASON", help="why no counter pin of this level is patched on its spares")
    parser.add_argument("--patch", help="applied gate list of a patched layout")
    parser.add_argument("--out", help="text file that also receives the report")
    args = parser.parse_args()

    enabled = {}
    for item in args.always_enabled:
        label, _, gate = item.partition("=")
        if not label or not gate:
            sys.exit("SPARES FAIL: --always-enabled %s is not LABEL=GATE" % item)
        enabled[label] = gate
    args.always_enabled = enabled

    handle = None
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        handle = open(args.out, "w")
        sys.stdout = Tee(sys.__stdout__, handle)
    try:
        sys.exit(run(args))
    finally:
        if handle:
            sys.stdout = sys.__stdout__
            handle.close()


def run(args):
    failures = []
    try:
        summary = report(args, failures)
    except (ReportError, OSError, ValueError, IndexError) as error:
        print("SPARES FAIL: %s" % error)
        return 1
    for failure in failures:
        print("  %s" % failure)
    if failures:
        print("SPARES FAIL: %d findings on %s, first: %s" % (len(failures), args.level, failures[0]))
        return 1
    print("SPARES PASS: %s: %s" % (args.level, summary))
    return 0


if __name__ == "__main__":
    main()
