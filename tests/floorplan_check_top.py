#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT = 5.0
CHANNEL_LIMIT = 12.0
# The specification's Floorplan section: a port strip of three rows above the partitions.
NORTH_STRIP_ROWS = 3
ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048
TOP_LAYER = "M7"
CHAIN_LIMIT = 600
TOP_CHAINS = {64: "ring_clk", **{bit: "core_clk" for bit in range(65, 80)}}
PARTITION_CHAINS = {0: "ring_clk", **{bit: "fh_clk" for bit in range(1, 4)}, **{bit: "core_clk" for bit in range(4, 16)}}
SRAM = "fakeram_256x128"
# The floorplan stage reserves room for this many hold buffers of this cell on each SRAM input.
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
# The trunk tap and the gate enable register stand beside the partition's clock pin, this far from any SRAM.
CLOCK_PIN_CLEARANCE = 4.32
PARTITION = "dpc_site"


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.directions = defaultdict(dict)
        self.pin_boxes = defaultdict(list)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1]
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
                pin = None
            elif macro and pin and words[0] == "RECT":
                self.pin_boxes[(macro, pin)].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            words = body.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
            status, x, y, orient = (None, 0, 0, None)
            if placed:
                status = placed.group(1)
                x = int(placed.group(2)) / self.units
                y = int(placed.group(3)) / self.units
                orient = placed.group(4)
            self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
        self.pins = {}
        for body in self.section(text, "PINS"):
            name = body.split()[1]
            layer = re.search(r"\+ LAYER (\w+)", body)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", body)
            net = re.search(r"\+ NET (\S+)", body)
            direction = re.search(r"\+ DIRECTION (\w+)", body)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / self.units if placed else None,
                "y": int(placed.group(3)) / self.units if placed else None,
                "net": net.group(1) if net else None,
            }
        self.nets = {}
        for body in self.section(text, "NETS"):
            name = body.split()[1]
            head = body.split("+")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        self.special_layers = set()
        for body in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+) ", body))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"no {name} section")
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        self.pins_of = defaultdict(list)
        for net, connections in design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                self.pins_of[component].append((pin, net))
                if component == "PIN":
                    if self.pin_direction(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)

    def pin_direction(self, port):
        return self.design.pins.get(port, {}).get("direction")

    def direction(self, component, pin):
        master = self.design.components[component]["master"]
        base = re.sub(r"\[\d+\]$", "", pin)
        directions = self.lef.directions.get(master, {})
        return directions.get(pin, directions.get(base))

    def is_repeater(self, component):
        return component != "PIN" and re.match(r"(BUF|INV|CKINV|HB)", self.design.components[component]["master"]) is not None

    def loads(self, net):
        """The pins that a net reaches through buffers and inverters."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in self.design.nets.get(current, []):
                if (component, pin) == self.driver.get(current):
                    continue
                if self.is_repeater(component) and pin == "A":
                    frontier.append(self.net_of.get((component, "Y")))
                else:
                    found.append((component, pin))
        return found

    def feeding_partitions(self, component, prefix, partitions, depth_limit=16):
        """The partitions whose outputs reach the component's input pins named prefix* in the fewest cells."""
        frontier = {net for pin, net in self.pins_of[component] if pin.startswith(prefix)}
        seen = set()
        for _ in range(depth_limit):
            found = set()
            following = set()
            for net in frontier:
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN" or driver[0] in seen:
                    continue
                seen.add(driver[0])
                if driver[0] in partitions:
                    found.add(driver[0])
                    continue
                for pin, input_net in self.pins_of[driver[0]]:
                    if self.direction(driver[0], pin) == "INPUT":
                        following.add(input_net)
            if found:
                return found
            frontier = following
        return set()

    def clock_root(self, component):
        pin = "CLK"
        for _ in range(64):
            net = self.net_of.get((component, pin))
            if net is None or net not in self.driver:
                return None
            component, output = self.driver[net]
            if component == "PIN":
                return output
            master = self.design.components[component]["master"]
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                pin = "A"
            else:
                return None
        return None


def check(args):
    failures = []
    lef = Lef(args.lef)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    setup = open(args.setup).read()

    # OUTLINE AND UTILIZATION
    die_x0, die_y0, die_x1, die_y1 = floorplan.die
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    core_x0 = min(row[0] for row in floorplan.rows)
    core_y0 = min(row[1] for row in floorplan.rows)
    core_x1 = max(row[2] for row in floorplan.rows)
    core_y1 = max(row[1] for row in floorplan.rows) + ROW_HEIGHT
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    area = 0.0
    gates = [0, 0.0]
    for name, component in floorplan.components.items():
        master = component["master"]
        if master.startswith("TAPCELL"):
            continue
        if master not in lef.size:
            failures.append(f"no LEF size for {master}")
            continue
        width, height = lef.size[master]
        area += width * height
        if master.startswith("ICG"):
            gates[0] += 1
            gates[1] += width * height
    utilization = area / core_area

    # Fine gates sit below another gate and clock no SRAM.
    plan = Netlist(floorplan, lef)
    fine = 0
    for name, component in floorplan.components.items():
        if not component["master"].startswith("ICG"):
            continue
        driver = plan.driver.get(plan.net_of.get((name, "CLK")))
        while driver and driver[0] != "PIN" and plan.is_repeater(driver[0]):
            driver = plan.driver.get(plan.net_of.get((driver[0], "A")))
        below_gate = driver and driver[0] != "PIN" and floorplan.components[driver[0]]["master"].startswith("ICG")
        loads = plan.loads(plan.net_of.get((name, "GCLK")))
        if below_gate and not any(floorplan.components.get(load, {}).get("master") == SRAM for load, _ in loads):
            fine += 1
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um")
    print(f"utilization: {100 * utilization:.2f}% ({area:.1f} of {core_area:.1f} um2), "
          f"with the netlist's {gates[0]} clock gates ({gates[1]:.1f} um2, {fine} of them fine gates) counted")

    # The hold buffers come with the clock tree, after this figure is set. They are counted as the floorplan
    # stage reserves them and, where a routed layout is given, as repair placed them.
    per_input = re.search(r"^set hold_buffers_per_input (\d+)", setup, re.M)
    if not per_input or HOLD_BUFFER not in lef.size:
        raise ValueError("no hold_buffers_per_input in the flow's settings or no LEF size for " + HOLD_BUFFER)
    sram_inputs = sum(1 for pin, direction in lef.directions[SRAM].items() if direction == "INPUT")
    sram_inputs *= sum(1 for component in floorplan.components.values() if component["master"] == SRAM)
    expected = int(per_input.group(1)) * sram_inputs
    expected_area = expected * lef.size[HOLD_BUFFER][0] * lef.size[HOLD_BUFFER][1]
    print(f"utilization with the reserved hold buffers: {100 * (area + expected_area) / core_area:.2f}% "
          f"({expected} buffers of {expected_area:.1f} um2 for {sram_inputs} SRAM inputs)")
    if args.routed:
        routed = Def(args.routed)
        holds = [component["master"] for name, component in routed.components.items() if name.startswith("hold")]
        missing = sorted({master for master in holds if master not in lef.size})
        if missing:
            raise ValueError("no LEF size for " + " ".join(missing))
        routed_area = sum(lef.size[master][0] * lef.size[master][1] for master in holds)
        print(f"utilization with the routed hold buffers: {100 * (area + routed_area) / core_area:.2f}% "
              f"({len(holds)} buffers of {routed_area:.1f} um2 in {args.routed})")

    floor = UTILIZATION - UTILIZATION_TOLERANCE
    ceiling = UTILIZATION + UTILIZATION_TOLERANCE
    if utilization < floor:
        failures.append(f"starting utilization {100 * utilization:.2f}% with {gates[0]} clock gates counted, "
                        f"below the floor of {100 * floor:.1f}% ({100 * UTILIZATION:.0f}% less the tolerance)")
    elif utilization > ceiling:
        failures.append(f"starting utilization {100 * utilization:.2f}%, above the ceiling of {100 * ceiling:.1f}% "
                        f"({100 * UTILIZATION:.0f}% and the tolerance)")
    if abs(die_width / die_height - ASPECT) > 0.01:
        failures.append(f"outline is {die_width / die_height:.3f}:1, not 5:1")

    # MACROS
    design = placed
    netlist = Netlist(design, lef)
    partitions = {}
    srams = []
    for name, component in design.components.items():
        if component["master"] == PARTITION:
            root = netlist.net_of.get((name, "fh_clk"))
            match = re.match(r"fh_clk(\d)$", root or "")
            if not match:
                failures.append(f"{unescape(name)}: fh_clk is not on a port fh_clkK")
                continue
            partitions[int(match.group(1))] = name
        elif component["master"] == SRAM:
            srams.append(name)
        else:
            continue
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            failures.append(f"{unescape(name)} is not placed")
    if sorted(partitions) != [0, 1, 2, 3]:
        failures.append(f"partitions found for sites {sorted(partitions)}")
        return failures
    if len(srams) != 12:
        failures.append(f"{len(srams)} SRAMs, not 12")

    def box(name):
        component = design.components[name]
        width, height = lef.size[component["master"]]
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    halo = re.search(r"^set tap_halo_y (\S+)", setup, re.M)
    if not halo:
        raise ValueError("no tap_halo_y in the flow's settings")
    strip = NORTH_STRIP_ROWS * ROW_HEIGHT + float(halo.group(1))
    for k in range(4):
        name = partitions[k]
        x0, y0, x1, y1 = box(name)
        if design.components[name]["orient"] != "N":
            failures.append(f"u_site{k} is {design.components[name]['orient']}, not R0")
        if not -0.001 < (core_y1 - y1) - strip < TRACK_PITCH:
            failures.append(f"u_site{k} top is {core_y1 - y1:.3f} um below the core, not {strip:.2f} um for the port strip")
        if k:
            channel = x0 - box(partitions[k - 1])[2]
            print(f"channel u_site{k - 1} to u_site{k}: {channel:.3f} um")
            if channel < 0 or channel > CHANNEL_LIMIT:
                failures.append(f"channel between u_site{k - 1} and u_site{k} is {channel:.3f} um")

    # Each SRAM belongs to the site whose partition outputs reach its write data in the fewest cells, and
    # stands wholly within that partition's span.
    centre = (die_x0 + die_x1) / 2
    partition_bottom = min(box(partitions[k])[1] for k in range(4))
    site_of = {partitions[k]: k for k in range(4)}
    below = defaultdict(int)
    for name in srams:
        x0, y0, x1, y1 = box(name)
        feeding = netlist.feeding_partitions(name, "wd_in", site_of)
        if len(feeding) != 1:
            failures.append(f"{unescape(name)}: its write data come from {len(feeding)} partitions, not one")
            continue
        k = site_of[feeding.pop()]
        px0, _, px1, _ = box(partitions[k])
        if px0 - 0.001 <= x0 and x1 <= px1 + 0.001:
            below[k] += 1
        else:
            others = [j for j in range(4) if box(partitions[j])[0] < x1 and x0 < box(partitions[j])[2]]
            where = "under " + " and ".join(f"u_site{j}" for j in others) if others else "under no partition"
            failures.append(f"{unescape(name)} of u_site{k} spans {x0:.3f} to {x1:.3f} um, {where}, "
                            f"not within u_site{k} ({px0:.3f} to {px1:.3f})")
        orient = design.components[name]["orient"]
        facing = "FN" if (x0 + x1) / 2 < centre else "N"
        if orient != facing:
            failures.append(f"{unescape(name)} is {orient}, its pins would not face the centre ({facing} expected)")
        if abs(y0 - core_y0) > 0.001 or y1 > partition_bottom:
            failures.append(f"{unescape(name)} is not flush in the south band")

    for k in range(4):
        boxes = lef.pin_boxes.get((PARTITION, "core_clk"))
        if not boxes or design.components[partitions[k]]["orient"] != "N":
            failures.append(f"u_site{k}: no core_clk pin in the partition's LEF or the partition is not R0")
            continue
        clock_x = box(partitions[k])[0] + (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        for name in srams:
            x0, _, x1, _ = box(name)
            if x0 - CLOCK_PIN_CLEARANCE < clock_x < x1 + CLOCK_PIN_CLEARANCE:
                failures.append(f"{unescape(name)} stands within {CLOCK_PIN_CLEARANCE} um of u_site{k}'s clock pin at {clock_x:.3f}")
        print(f"u_site{k}: {below[k]} of its SRAMs within its span, clock pin at {clock_x:.3f} um")
        if below[k] != 3:
            failures.append(f"{below[k]} of u_site{k}'s SRAMs stand within its span, not 3")

    # PINS
    half_width = die_width / 2
    for port, pin in design.pins.items():
        if port in ("VDD", "VSS"):
            if pin["layer"] != TOP_LAYER:
                failures.append(f"supply pin {port} on {pin['layer']}, not {TOP_LAYER}")
            continue
        if pin["x"] is None:
            failures.append(f"pin {port} is not placed")
            continue
        x, y = pin["x"], pin["y"]
        edge = "north" if abs(y - die_y1) < 0.5 else "south" if abs(y - die_y0) < 0.5 else \
            "west" if abs(x - die_x0) < 0.5 else "east" if abs(x - die_x1) < 0.5 else "inside"
        fronthaul = re.match(r"fh(\d)_t|fh_clk(\d)$|fh_rst_n(\d)$", port)
        if fronthaul:
            k = int(next(group for group in fronthaul.groups() if group is not None))
            x0, _, x1, _ = box(partitions[k])
            if edge != "north" or not x0 <= x <= x1:
                failures.append(f"{port} at ({x:.2f}, {y:.2f}) is not on the north edge above u_site{k}")
        elif port == "core_clk":
            if edge != "south" or abs(x - centre) > 1.0:
                failures.append(f"core_clk at ({x:.2f}, {y:.2f}) is not at the south midpoint")
        elif port.startswith("dmd_") or port == "core_rst_n":
            if edge != "south" or abs(x - centre) > half_width / 4:
                failures.append(f"{port} at ({x:.2f}, {y:.2f}) is not at the south centre")
        elif re.match(r"ring_|scan_", port):
            if edge != "west":
                failures.append(f"{port} is on the {edge} edge, not west")
        else:
            failures.append(f"{port} has no edge in the plan")

    # ROUTING LAYERS
    for name in ("signal_layers", "clock_layers"):
        match = re.search(rf"^set {name} M\d+-(M\d+)", setup, re.M)
        if not match or match.group(1) != TOP_LAYER:
            failures.append(f"{name} in the flow's settings does not end at {TOP_LAYER}")
    match = re.search(r"^set supply_layer (\S+)", setup, re.M)
    if not match or match.group(1) != TOP_LAYER:
        failures.append(f"supply_layer in the flow's settings is not {TOP_LAYER}")
    above = {layer for layer in placed.special_layers if re.match(r"M(\d+)$", layer) and int(layer[1:]) > int(TOP_LAYER[1:])}
    if above:
        failures.append(f"power grid on {sorted(above)}, above {TOP_LAYER}")
    if TOP_LAYER not in placed.special_layers:
        failures.append(f"no power grid on {TOP_LAYER}")

    # CHAINS
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    stitched = set()
    for bit, domain in TOP_CHAINS.items():
        current = design.pins.get(f"scan_in[{bit}]", {}).get("net")
        length = 0
        reaches = False
        while current is not None and length <= 10 * CHAIN_LIMIT:
            loads = netlist.loads(current)
            scan_inputs = [component for component, pin in loads if pin == "SI"]
            reaches = ("PIN", f"scan_out[{bit}]") in loads
            if len(scan_inputs) > 1:
                failures.append(f"chain {bit}: one net drives {len(scan_inputs)} scan inputs")
                break
            if not scan_inputs:
                break
            flop = scan_inputs[0]
            if flop in stitched:
                failures.append(f"chain {bit}: {unescape(flop)} is stitched twice")
                break
            stitched.add(flop)
            length += 1
            root = netlist.clock_root(flop)
            if root != domain:
                failures.append(f"chain {bit}: {unescape(flop)} is on {root}, not {domain}")
            current = netlist.net_of.get((flop, "QN"))
        print(f"chain {bit}: {domain}, {length} flops")
        if length == 0:
            failures.append(f"chain {bit} is empty")
        if length > CHAIN_LIMIT:
            failures.append(f"chain {bit} holds {length} flops, over {CHAIN_LIMIT}")
        if length and not reaches:
            failures.append(f"chain {bit} does not end on scan_out[{bit}]")
    unstitched = scan_flops - stitched
    if unstitched:
        failures.append(f"{len(unstitched)} scan flops are on no chain, such as {unescape(sorted(unstitched)[0])}")

    for k in range(4):
        for bit in PARTITION_CHAINS:
            port_in = f"scan_in[{16 * k + bit}]"
            if (partitions[k], f"scan_in[{bit}]") not in netlist.loads(design.pins.get(port_in, {}).get("net")):
                failures.append(f"{port_in} does not reach u_site{k}/scan_in[{bit}]")
            port_out = f"scan_out[{16 * k + bit}]"
            if ("PIN", port_out) not in netlist.loads(netlist.net_of.get((partitions[k], f"scan_out[{bit}]"))):
                failures.append(f"u_site{k}/scan_out[{bit}] does not reach {port_out}")

    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--routed", help="routed DEF whose hold buffers are also counted")
    args = parser.parse_args()
    try:
        failures = check(args)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"floorplan check could not run: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
