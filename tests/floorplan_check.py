#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

# TARGETS
TARGETS = {
    "dpc_site": {
        "utilization": 0.58,
        "utilization_tolerance": 0.005,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {"ring_clk": [0], "fh_clk": [1, 2, 3], "core_clk": list(range(4, 16))},
        "chain_limit": 600,
        "scan_enable": "scan_en",
        "centre": ["core_clk", "core_gate_en"],
        "centre_window": 2.0,
        "sides": [
            ("north", ["fh_*"]),
            ("south", ["sb_*", "ce_*", "st_*", "core_*"]),
            ("west", ["ring_in*", "ring_clk", "ring_rst_n", "scan_*"]),
            ("east", ["ring_out*"]),
        ],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


# DEF
def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not die or not rows or None in found.values():
        sys.exit("%s: not a complete DEF (units, die, rows or a section missing)" % path)
    return found, int(units.group(1)), [int(value) for value in die.groups()], rows


def statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]


def read_def(path, cells):
    found, dbu, die, rows = sections(path)
    design = {"dbu": dbu, "die": [value / dbu for value in die], "components": {}, "pins": {}, "nets": {}}

    starts_y = sorted({int(row[1]) for row in rows})
    row_height = min(b - a for a, b in zip(starts_y, starts_y[1:])) if len(starts_y) > 1 else 0
    core = (min(int(row[0]) for row in rows), starts_y[0],
            max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows), starts_y[-1] + row_height)
    design["core"] = [value / dbu for value in core]

    for item in statements(found["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            sys.exit("%s: unread component: %s" % (path, item[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if master not in cells:
            sys.exit("%s: component %s of unknown cell %s" % (path, name, master))
        location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None
        design["components"][name] = {"master": master, "location": location}

    for item in statements(found["PINS"]):
        match = re.match(r"-\s+(\S+)\s+\+ NET (\S+)", item)
        if not match:
            sys.exit("%s: unread pin: %s" % (path, item[:80]))
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layers": layers,
            "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }

    for item in statements(found["NETS"]):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        design["nets"][name] = connections

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", found["SPECIALNETS"]))
    return design


# CONNECTIVITY
class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    direction = design["pins"][pin]["direction"]
                else:
                    direction = cells[design["components"][owner]["master"]]["pins"].get(pin)
                if direction is None:
                    sys.exit("no direction for %s %s" % (owner, pin))
                if (owner == "PIN") == (direction == "INPUT"):
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def through_buffers(self, net, want):
        """Loads of a net that match want(instance, pin), through buffers and inverters, with the inversions."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                master = self.master(owner) if owner != "PIN" else ""
                if re.match(r"(BUF|HB)", master) and pin == "A":
                    stack.append((self.net_of.get((owner, "Y")), inverted))
                elif re.match(r"(INV|CKINV)", master) and pin == "A":
                    stack.append((self.net_of.get((owner, "Y")), 1 - inverted))
                elif want(owner, pin):
                    found.append((owner, pin, inverted))
        return found

    def clock_root(self, instance):
        pin = (instance, "CLK")
        for _ in range(64):
            net = self.net_of.get(pin)
            source = self.driver.get(net)
            if source is None:
                return None
            owner, name = source
            if owner == "PIN":
                return name
            master = self.master(owner)
            if master.startswith("ICG"):
                pin = (owner, "CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                pin = (owner, "A")
            else:
                return None
        return None


def port_base(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="dpc_site")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--setup", required=True)
    args = parser.parse_args()

    target = TARGETS[args.design]
    cells = read_lef(sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    if not cells:
        sys.exit("no cell LEF in %s" % args.lef_dir)
    failures = []
    checked = []

    # SETTINGS
    setup = open(args.setup).read()
    settings = dict(re.findall(r"^set (\S+) (\S+)\s*$", setup, re.M))
    for key in ("utilization", "signal_layers", "clock_layers", "supply_layer", "scan_chain_limit"):
        if key not in settings:
            failures.append("setting %s missing from %s" % (key, args.setup))
    if "utilization" in settings and abs(float(settings["utilization"]) - target["utilization"]) > 1e-9:
        failures.append("utilization setting %s, target %.2f" % (settings["utilization"], target["utilization"]))
    for key in ("signal_layers", "clock_layers"):
        if key in settings and settings[key].split("-")[-1] != target["top_layer"]:
            failures.append("%s %s does not end at %s" % (key, settings[key], target["top_layer"]))
    if settings.get("supply_layer") not in (None, target["supply_layer"]):
        failures.append("supply pins on %s, target %s" % (settings["supply_layer"], target["supply_layer"]))
    if "scan_chain_limit" in settings and int(settings["scan_chain_limit"]) > target["chain_limit"]:
        failures.append("chain limit setting %s over %d" % (settings["scan_chain_limit"], target["chain_limit"]))
    checked.append("settings")

    # STARTING UTILIZATION
    floorplan = read_def(args.floorplan, cells)
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(cells[item["master"]]["size"][0] * cells[item["master"]]["size"][1]
                    for item in floorplan["components"].values() if not item["master"].startswith("TAPCELL"))
    utilization = cell_area / core_area
    print("starting utilization: %.4f (%.1f um2 of cells in %.1f um2 of core)" % (utilization, cell_area, core_area))
    if abs(utilization - target["utilization"]) > target["utilization_tolerance"]:
        failures.append("starting utilization %.4f, target %.2f" % (utilization, target["utilization"]))

    # KEEP-OUTS
    placed = read_def(args.placed, cells)
    core = placed["core"]
    outside = 0
    unplaced = 0
    for name, item in placed["components"].items():
        if item["location"] is None:
            unplaced += 1
            continue
        width, height = cells[item["master"]]["size"]
        x, y = item["location"]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside += 1
            if outside <= 5:
                print("cell outside the core: %s at %.3f %.3f" % (name, x, y))
    if outside:
        failures.append("%d cells outside the core" % outside)
    if unplaced:
        failures.append("%d cells unplaced" % unplaced)
    print("keep-outs: %d cells, none may stand in the %.3f um margin" % (len(placed["components"]), core[0] - placed["die"][0]))

    # PIN SIDES AND LAYERS
    die = placed["die"]
    top_index = LAYER_ORDER.index(target["top_layer"])
    sides = {}
    for name, pin in placed["pins"].items():
        if pin["location"] is None:
            failures.append("pin %s unplaced" % name)
            continue
        for layer in pin["layers"]:
            if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top_index:
                failures.append("pin %s on %s, above %s" % (name, layer, target["top_layer"]))
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {target["supply_layer"]}:
                failures.append("supply pin %s on %s" % (name, ",".join(sorted(set(pin["layers"])))))
            continue
        x, y = pin["location"]
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        side = min(edges, key=edges.get)
        if edges[side] > 0.5:
            failures.append("pin %s at %.3f %.3f is on no edge" % (name, x, y))
            continue
        sides[name] = side
        expected = [edge for edge, patterns in target["sides"]
                    if any(fnmatch.fnmatchcase(port_base(name), pattern) for pattern in patterns)]
        if not expected:
            failures.append("pin %s has no side in the targets" % name)
        elif expected[0] != side:
            failures.append("pin %s on the %s edge, target %s" % (name, side, expected[0]))
    centre = (die[0] + die[2]) / 2
    for name in target["centre"]:
        pin = placed["pins"].get(name)
        if pin is None or pin["location"] is None:
            failures.append("centre pin %s missing" % name)
        elif sides.get(name) != "south" or abs(pin["location"][0] - centre) > target["centre_window"]:
            failures.append("pin %s at x %.3f, not within %.1f um of the south centre %.3f"
                            % (name, pin["location"][0], target["centre_window"], centre))
    print("pins: %d on their sides" % len(sides))

    for layer in placed["special_layers"]:
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top_index:
            failures.append("power grid on %s, above %s" % (layer, target["top_layer"]))

    # SCAN CHAINS
    netlist = Netlist(placed, cells)
    flops = {name for name, item in placed["components"].items() if item["master"].startswith("SDF")}
    plain = [name for name, item in placed["components"].items() if re.match(r"DFF", item["master"])]
    if plain:
        failures.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
    on_chain = {}
    expected_chains = {index: clock for clock, indices in target["chains"].items() for index in indices}
    for index in sorted(expected_chains):
        scan_in = "scan_in[%d]" % index
        scan_out = "scan_out[%d]" % index
        net = netlist.net_of.get(("PIN", scan_in))
        chain = []
        reached_out = False
        for _ in range(len(flops) + 1):
            loads = netlist.through_buffers(
                net, lambda owner, pin: (pin == "SI" and owner in flops) or (owner, pin) == ("PIN", scan_out))
            next_flops = [owner for owner, pin, _ in loads if owner != "PIN"]
            reached_out = any((owner, pin) == ("PIN", scan_out) for owner, pin, _ in loads)
            if reached_out or len(next_flops) != 1:
                if len(next_flops) > 1:
                    failures.append("chain %d forks at %s" % (index, net))
                break
            flop = next_flops[0]
            if flop in on_chain:
                failures.append("flop %s on chains %d and %d" % (flop, on_chain[flop], index))
                break
            on_chain[flop] = index
            chain.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        if not reached_out:
            failures.append("chain %d does not reach %s" % (index, scan_out))
        roots = {netlist.clock_root(flop) for flop in chain}
        if roots != {expected_chains[index]}:
            failures.append("chain %d clocked by %s, target %s" % (index, ",".join(sorted(map(str, roots))), expected_chains[index]))
        if len(chain) > target["chain_limit"]:
            failures.append("chain %d holds %d flops, over %d" % (index, len(chain), target["chain_limit"]))
        print("chain %2d: %4d flops on %s" % (index, len(chain), ",".join(sorted(map(str, roots)))))
    missing = flops - set(on_chain)
    if missing:
        failures.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    enable = netlist.net_of.get(("PIN", target["scan_enable"]))
    enabled = {owner for owner, pin, inverted in netlist.through_buffers(enable, lambda owner, pin: pin == "SE")
               if not inverted}
    if flops - enabled:
        failures.append("%d scan flops whose SE does not follow %s" % (len(flops - enabled), target["scan_enable"]))

    if failures:
        print("FLOORPLAN CHECK FAIL")
        for failure in failures:
            print("  " + failure)
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
