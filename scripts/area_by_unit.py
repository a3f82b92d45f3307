#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")
FLAVOURS = ("R", "L", "SL")
KINDS = ("logic", "rebuilt", "repair", "hold", "clock", "spare")
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
SEVERAL = "(several units)"
NONE = "(no named neighbour)"
PARTITION_PINS = "(partition pins)"
SPARES = "(spares)"

# Names the layout flow gives to the cells it adds
FLOW_NAMES = (
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(rebuffer|load_slew|max_length|wire|input|output|split)\d+$"), "repair"),
    (re.compile(r"^remap\d+$"), "rebuilt"),
    (re.compile(r"^(clkbuf|clknet|clkload)_"), "clock"),
    (re.compile(r"^clock_(trunk|tap|leaf|second)_?[a-z0-9]*$"), "clock"),
    (re.compile(r"_(CLK|A)_delay\d+$"), "clock"),
    (re.compile(r"^spare_"), "spare"),
)
SYNTHESIS_NAME = re.compile(r"^_\d+_$|^clockgate\$_\d+$")

# The flow splits a tie cell's fanout into new tie cells named after one of its loads
TIE_SPLIT = re.compile(r"_\d+$")


def fail(message):
    print(f"FAIL area by unit: {message}")
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"missing or unreadable file {path}")
    return path


# LEF MACROS
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(readable(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": "", "area": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1].replace("\\", "")
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["area"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return macros


def pin_direction(macros, master, pin):
    pins = macros[master]["pins"]
    direction = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
    if direction is None:
        base = pin + "["
        direction = next((value for key, value in pins.items() if key.startswith(base)), None)
    if direction is None:
        fail(f"pin {pin} of {master} is in no LEF")
    return direction


# DEF READER
def read_def(path):
    instances = {}
    nets = []
    section = None
    declared = {}
    statement = ""
    net = None
    with open(readable(path)) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", stripped)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if stripped == f"END {section}":
                if section == "COMPONENTS" and statement:
                    fail(f"{path}:{number}: component not ended: {statement[:80]}")
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    fail(f"{path}:{number}: component not parsed: {' '.join(words)[:80]}")
                instances[words[1].replace("\\", "")] = words[2]
            else:
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    net = []
                    nets.append(net)
                    stripped = stripped[2 + len(name):]
                elif net is None:
                    continue
                cut = re.search(r"(^|\s)\+\s|;", stripped)
                head = stripped[:cut.start()] if cut else stripped
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        net.append((instance.replace("\\", ""), pin.replace("\\", "")))
                if cut:
                    net = None
    if "COMPONENTS" not in declared or not instances:
        fail(f"{path} has no components")
    if len(instances) != declared["COMPONENTS"]:
        fail(f"{path} declares {declared['COMPONENTS']} components and lists {len(instances)}")
    if "NETS" not in declared:
        fail(f"{path} has no NETS section")
    if len(nets) != declared["NETS"]:
        fail(f"{path} declares {declared['NETS']} nets and lists {len(nets)}")
    return instances, nets


# VERILOG READER
def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    names = []
    for item in items:
        if not item or re.match(r"^\d+'[bdh][0-9a-fA-FxzXZ_]+$", item):
            continue
        names.append(item.lstrip("\\").strip())
    return names


def read_verilog(path):
    with open(readable(path)) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if text.count("module ") > 1 and len(re.findall(r"^\s*module\s", text, re.M)) > 1:
        fail(f"{path} holds more than one module, and only a flat netlist is read")
    instances = {}
    connections = collections.defaultdict(list)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"^(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: statement not parsed: {statement[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        instances[name] = master
        for pin, expression in re.findall(r"\.\s*([\w$]+)\s*\(([^()]*)\)", body):
            names = net_names(expression)
            if names is None:
                fail(f"{path}: connection not parsed on {name}: .{pin}({expression[:60]})")
            for net in names:
                connections[net].append((name, pin))
    if not instances:
        fail(f"{path} has no components")
    return instances, list(connections.values())


def read_layout(path):
    return read_verilog(path) if path.endswith(".v") else read_def(path)


# UNITS AND KINDS
def kind_of(name, master):
    if TIE_SPLIT.search(name) and master.startswith(("TIEHI", "TIELO")):
        return "repair"
    if "." in name or SYNTHESIS_NAME.match(name):
        return "logic"
    for pattern, kind in FLOW_NAMES:
        if pattern.search(name):
            return kind
    return None


def unit_from_name(name, expand, by_site):
    parts = name.split(".")
    unit = parts[0]
    rest = parts[1:]
    if not unit.startswith("u_") and re.search(r"\[\d+\]$", unit) and rest:
        unit += "." + rest.pop(0)
    if unit in expand and len(rest) > 1:
        sub = rest.pop(0)
        if not sub.startswith("u_") and re.search(r"\[\d+\]$", sub) and len(rest) > 1:
            sub += "." + rest.pop(0)
        unit += "." + sub
    else:
        unit = unit if unit not in expand else unit + " (own)"
    if not by_site:
        unit = re.sub(r"\[\d+\]\.", "[*].", unit)
    return unit


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not match or match.group(1) not in FLAVOURS:
        fail(f"threshold flavour of {master} not known")
    return match.group(1)


def spread(seeds, edges, open_nodes):
    reached = {}
    frontier = dict(seeds)
    while frontier:
        following = {}
        for node, units in frontier.items():
            for neighbour in edges[node]:
                if neighbour in open_nodes and neighbour not in reached and neighbour not in seeds:
                    following.setdefault(neighbour, set()).update(units)
        reached.update(following)
        frontier = following
    return reached


class Layout:
    def __init__(self, path, macros, expand, by_site):
        self.path = path
        instances, nets = read_layout(path)
        self.cells = {}
        self.physical = collections.Counter()
        self.blocks = collections.Counter()
        named = {}
        partitions = {}
        for name, master in instances.items():
            macro = macros.get(master)
            if macro is None:
                fail(f"{path}: cell master {master} of {name} is in no LEF")
            if macro["class"].startswith(PHYSICAL):
                self.physical[master] += 1
                continue
            if macro["class"].startswith("BLOCK"):
                self.blocks[master] += 1
                if "." in name:
                    named[name] = unit_from_name(name, expand, by_site)
                else:
                    partitions[name] = {PARTITION_PINS}
                continue
            kind = kind_of(name, master)
            if kind is None:
                fail(f"{path}: instance {name} ({master}) has a name of no known kind")
            self.cells[name] = {"master": master, "kind": kind, "area": macro["area"],
                                "flavour": flavour_of(master), "unit": None}
            if "." in name:
                named[name] = unit_from_name(name, expand, by_site)
            elif kind == "spare":
                self.cells[name]["unit"] = SPARES
        if not self.cells:
            fail(f"{path} has no standard cells")

        # Connectivity by pin direction
        fanin = collections.defaultdict(set)
        fanout = collections.defaultdict(set)
        for net in nets:
            drivers = []
            loads = []
            for instance, pin in net:
                master = instances.get(instance)
                if master is None:
                    fail(f"{path}: net reaches {instance}, which is no component")
                if macros[master]["class"].startswith(PHYSICAL):
                    continue
                direction = pin_direction(macros, master, pin)
                if direction == "OUTPUT":
                    drivers.append(instance)
                elif direction == "INPUT":
                    loads.append(instance)
                else:
                    drivers.append(instance)
                    loads.append(instance)
            for driver in drivers:
                fanout[driver].update(load for load in loads if load != driver)
            for load in loads:
                fanin[load].update(driver for driver in drivers if driver != load)

        # A cell without a unit in its name takes the unit of its nearest named loads, or else of its
        # nearest named drivers, because the netlist is flat and synthesis names most cells by number.
        open_nodes = {name for name, cell in self.cells.items() if cell["unit"] is None and name not in named}
        seeds = {name: {unit} for name, unit in named.items()}
        by_load = spread(seeds, fanin, open_nodes)
        by_driver = spread(seeds, fanout, open_nodes)
        self.attribution = collections.Counter()
        for name, cell in self.cells.items():
            if cell["unit"] is not None:
                continue
            if name in named:
                cell["unit"] = named[name]
                self.attribution["named"] += 1
                continue
            loads = by_load.get(name, set())
            drivers = by_driver.get(name, set())
            common = loads & drivers
            if len(loads) == 1:
                cell["unit"] = next(iter(loads))
                self.attribution["by load"] += 1
            elif len(loads) > 1 and len(common) == 1:
                cell["unit"] = next(iter(common))
                self.attribution["by load and driver"] += 1
            elif not loads and len(drivers) == 1:
                cell["unit"] = next(iter(drivers))
                self.attribution["by driver"] += 1
            elif loads or drivers:
                cell["unit"] = SEVERAL
                self.attribution["several"] += 1
            else:
                cell["unit"] = NONE

        # Cells that reach no named cell but a partition, such as port buffers into a site, stand apart
        left = {name for name, cell in self.cells.items() if cell["unit"] == NONE}
        near = spread(partitions, fanin, left)
        near.update((name, units) for name, units in spread(partitions, fanout, left).items() if name not in near)
        for name in left:
            if name in near:
                self.cells[name]["unit"] = PARTITION_PINS
                self.attribution["partition pins"] += 1
            else:
                self.attribution["none"] += 1

    def totals(self):
        table = collections.defaultdict(lambda: collections.defaultdict(float))
        for cell in self.cells.values():
            row = table[cell["unit"]]
            row["cells"] += 1
            row["area"] += cell["area"]
            row["kind " + cell["kind"]] += cell["area"]
            row["count " + cell["kind"]] += 1
            row["flavour " + cell["flavour"]] += cell["area"]
        return table


# SYNTHESIS AGAINST LAYOUT
def resizing(layout, synthesis):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, cell in layout.cells.items():
        if cell["kind"] != "logic":
            continue
        row = table[cell["unit"]]
        before = synthesis.cells.get(name)
        if before is None:
            row["new cells"] += 1
            row["new area"] += cell["area"]
            continue
        row["as synthesized"] += before["area"]
        row["resized area"] += cell["area"] - before["area"]
        if before["master"] != cell["master"]:
            row["changed"] += 1
        if before["flavour"] != cell["flavour"]:
            row["to " + cell["flavour"]] += 1
    for name, cell in synthesis.cells.items():
        if name not in layout.cells:
            row = table[cell["unit"]]
            row["removed cells"] += 1
            row["removed area"] += cell["area"]
    return table


# TABLES
def percent(part, whole):
    return f"{100.0 * part / whole:.0f}" if whole > 0 else "-"


def signed_percent(change, base):
    return f"{100.0 * change / base:+.1f}" if base > 0 else "new"


def ordered(units):
    special = (SEVERAL, PARTITION_PINS, NONE, SPARES)
    return sorted(unit for unit in units if unit not in special) + [unit for unit in special if unit in units]


def unit_table(title, table):
    lines = [title,
             f"{'unit':<30}{'cells':>7}{'area':>10}{'logic':>9}{'rebuilt':>8}{'repair':>8}{'hold':>8}"
             f"{'clock':>7}{'spare':>7}{'R%':>5}{'L%':>5}{'SL%':>5}"]
    whole = collections.defaultdict(float)
    for unit in ordered(table):
        row = table[unit]
        for key, value in row.items():
            whole[key] += value
        lines.append(line_of(unit, row))
    lines.append(line_of("total", whole))
    return lines


def line_of(unit, row):
    return (f"{unit:<30}{row['cells']:>7.0f}{row['area']:>10.2f}" +
            "".join(f"{row['kind ' + kind]:>{9 if kind == 'logic' else 8 if kind in ('rebuilt', 'repair', 'hold') else 7}.2f}"
                    for kind in KINDS) +
            "".join(f"{percent(row['flavour ' + flavour], row['area']):>5}" for flavour in FLAVOURS))


def difference_table(title, before, after):
    lines = [title,
             f"{'unit':<30}{'before':>10}{'after':>10}{'change':>9}{'%':>7}{'logic':>9}{'rebuilt':>8}{'repair':>8}"
             f"{'hold':>8}{'clock':>7}{'spare':>7}{'dR':>8}{'dL':>8}{'dSL':>8}"]
    sums = [collections.defaultdict(float), collections.defaultdict(float)]
    for unit in ordered(set(before) | set(after)):
        rows = [before.get(unit, collections.defaultdict(float)), after.get(unit, collections.defaultdict(float))]
        for total, row in zip(sums, rows):
            for key, value in row.items():
                total[key] += value
        lines.append(change_line(unit, *rows))
    lines.append(change_line("total", *sums))
    return lines


def change_line(unit, before, after):
    change = after["area"] - before["area"]
    text = f"{unit:<30}{before['area']:>10.2f}{after['area']:>10.2f}{change:>+9.2f}{signed_percent(change, before['area']):>7}"
    widths = {"logic": 9, "rebuilt": 8, "repair": 8, "hold": 8, "clock": 7, "spare": 7}
    for kind in KINDS:
        text += f"{after['kind ' + kind] - before['kind ' + kind]:>+{widths[kind]}.2f}"
    for flavour in FLAVOURS:
        text += f"{after['flavour ' + flavour] - before['flavour ' + flavour]:>+8.2f}"
    return text


def resizing_table(title, table):
    lines = [title,
             f"{'unit':<30}{'synth':>10}{'kept':>10}{'resized':>9}{'changed':>8}{'toR':>6}{'toL':>6}{'toSL':>6}"
             f"{'removed':>8}{'rem.area':>9}{'new':>5}"]
    whole = collections.defaultdict(float)
    for unit in ordered(table):
        row = table[unit]
        for key, value in row.items():
            whole[key] += value
        lines.append(resizing_line(unit, row))
    lines.append(resizing_line("total", whole))
    return lines


def resizing_line(unit, row):
    synthesized = row["as synthesized"] + row["removed area"]
    return (f"{unit:<30}{synthesized:>10.2f}{row['as synthesized']:>10.2f}{row['resized area']:>+9.2f}"
            f"{row['changed']:>8.0f}{row['to R']:>6.0f}{row['to L']:>6.0f}{row['to SL']:>6.0f}"
            f"{row['removed cells']:>8.0f}{row['removed area']:>9.2f}{row['new cells']:>5.0f}")


def synthesis_table(title, before, after):
    lines = [title,
             f"{'unit':<30}{'cells':>7}{'cells':>7}{'change':>8}{'area':>10}{'area':>10}{'change':>9}{'%':>7}"
             f"{'dR':>8}{'dL':>8}{'dSL':>8}"]
    sums = [collections.defaultdict(float), collections.defaultdict(float)]
    for unit in ordered(set(before) | set(after)):
        rows = [before.get(unit, collections.defaultdict(float)), after.get(unit, collections.defaultdict(float))]
        for total, row in zip(sums, rows):
            for key, value in row.items():
                total[key] += value
        lines.append(synthesis_line(unit, *rows))
    lines.append(synthesis_line("total", *sums))
    return lines


def synthesis_line(unit, before, after):
    change = after["area"] - before["area"]
    return (f"{unit:<30}{before['cells']:>7.0f}{after['cells']:>7.0f}{after['cells'] - before['cells']:>+8.0f}"
            f"{before['area']:>10.2f}{after['area']:>10.2f}{change:>+9.2f}{signed_percent(change, before['area']):>7}" +
            "".join(f"{after['flavour ' + flavour] - before['flavour ' + flavour]:>+8.2f}" for flavour in FLAVOURS))


def notes(label, layout):
    parts = [f"{key} {value}" for key, value in sorted(layout.attribution.items())]
    physical = sum(layout.physical.values())
    blocks = ", ".join(f"{count} x {master}" for master, count in sorted(layout.blocks.items())) or "none"
    return [f"{label}: {len(layout.cells)} standard cells; units {', '.join(parts)}; "
            f"tap and fill cells left out {physical}; macros and partitions {blocks}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--before", required=True, help="DEF or mapped Verilog of the layout before")
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-synthesis")
    parser.add_argument("--after-synthesis")
    parser.add_argument("--before-lef", nargs="*", default=[], help="partition views the top reads, before")
    parser.add_argument("--after-lef", nargs="*", default=[])
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--expand", nargs="*", default=[], help="units also shown one level down")
    parser.add_argument("--by-site", action="store_true", help="keep generate indices such as buffers[2] apart")
    arguments = parser.parse_args()

    kit = [os.path.join(arguments.lef_dir, name) for name in KIT_LEFS]
    sides = []
    for label, layout_path, synthesis_path, extra in (
            (arguments.labels[0], arguments.before, arguments.before_synthesis, arguments.before_lef),
            (arguments.labels[1], arguments.after, arguments.after_synthesis, arguments.after_lef)):
        macros = read_lefs(kit + extra)
        layout = Layout(layout_path, macros, [], arguments.by_site)
        synthesis = Layout(synthesis_path, macros, [], arguments.by_site) if synthesis_path else None
        # Units one level down are attributed on their own, because a cell between two of them would
        # otherwise move between first-level units too.
        detail = Layout(layout_path, macros, arguments.expand, arguments.by_site) if arguments.expand else None
        sides.append((label, layout, synthesis, detail))

    level = arguments.level
    out = [f"Standard-cell area in um2 by unit, {level}, {arguments.labels[0]} against {arguments.labels[1]}.", ""]
    for label, layout, synthesis, _ in sides:
        out += notes(f"{label} layout ({os.path.basename(layout.path)})", layout)
        if synthesis:
            out += notes(f"{label} synthesis ({os.path.basename(synthesis.path)})", synthesis)
    out.append("")
    for label, layout, _, _ in sides:
        out += unit_table(f"{level} layout, {label}", layout.totals())
        out.append("")
    out += difference_table(f"{level} layout, {arguments.labels[1]} less {arguments.labels[0]}",
                            sides[0][1].totals(), sides[1][1].totals())
    out.append("")
    if arguments.expand:
        out += difference_table(f"{level} layout, {arguments.labels[1]} less {arguments.labels[0]}, "
                                f"{', '.join(arguments.expand)} one level down",
                                sides[0][3].totals(), sides[1][3].totals())
        out.append("")
    for label, layout, synthesis, _ in sides:
        if synthesis:
            out += resizing_table(f"{level} synthesized cells in the {label} layout against {label} synthesis",
                                  resizing(layout, synthesis))
            out.append("")
    if sides[0][2] and sides[1][2]:
        out += synthesis_table(f"{level} synthesis, {arguments.labels[0]} and {arguments.labels[1]}",
                               sides[0][2].totals(), sides[1][2].totals())
        out.append("")
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
