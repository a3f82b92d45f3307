import re

from netlist import NetlistError, clock_path, is_flop, through_pin


# Scan endpoints reached from a net through buffers and inverters: (instance, pin, inversions).
def endpoints(module, modules, net, scan_out_ports):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            raise NetlistError("%s: scan path loops at %s" % (module.name, net))
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            if instance == "":
                if pin in scan_out_ports:
                    found.append(("", pin, inversions))
                continue
            cell, pins = module.instances[instance]
            if is_flop(cell) and pin == "SI":
                found.append((instance, pin, inversions))
            elif cell in modules and re.match(r"^scan_in\[\d+\]$", pin):
                found.append((instance, pin, inversions))
            else:
                passed, inverts = through_pin(cell)
                if passed == pin:
                    output = pins.get("Y")
                    if output is not None:
                        pending.append((output, inversions + inverts))
    return found


def bit_index(port):
    return int(re.search(r"\[(\d+)\]$", port).group(1))


class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []          # (flop path, clock port, inversions from its stored bit to scan_out)
        self.scan_out = None
        self.input_inversions = 0

    @property
    def length(self):
        return len(self.cells)

    @property
    def parity(self):
        if not self.cells:
            return self.input_inversions % 2
        return (self.input_inversions + self.cells[0][2]) % 2


# A chain is followed from scan_in[index] to the one scan_out port it reaches. A sub-module's chain
# is traced in its own netlist and entered through its pins.
def trace(modules, name, index, cache=None):
    cache = {} if cache is None else cache
    if (name, index) in cache:
        return cache[(name, index)]
    module = modules[name]
    scan_in = "scan_in[%d]" % index
    if module.ports.get(scan_in) != "input":
        raise NetlistError("%s has no input port %s" % (name, scan_in))
    scan_out_ports = {port for port, direction in module.ports.items()
                      if direction == "output" and port.startswith("scan_out[")}

    chain = Chain(index)
    elements = []            # (flop path, clock port, inversions after it) in shift order
    net = scan_in
    inversions_before = None
    for _ in range(100000):
        found = endpoints(module, modules, net, scan_out_ports)
        if len(found) != 1:
            where = ", ".join("%s.%s" % (instance or name, pin) for instance, pin, _ in found) or "nothing"
            raise NetlistError("%s chain %d: net %s reaches %s" % (name, index, net, where))
        instance, pin, inversions = found[0]
        if inversions_before is None:
            inversions_before = inversions
        elif elements:
            elements[-1][2] += inversions
        if instance == "":
            chain.scan_out = pin
            break
        cell, pins = module.instances[instance]
        if is_flop(cell):
            clock, _ = clock_path(module, instance)
            elements.append([instance, clock, 1])
            net = pins.get("QN")
            if net is None:
                raise NetlistError("%s chain %d: %s has no QN connection" % (name, index, instance))
        else:
            inner = trace(modules, cell, bit_index(pin), cache)
            if not inner.cells:
                raise NetlistError("%s chain %d: %s chain %d is empty" % (name, index, instance, inner.index))
            inner_elements = [[instance + "/" + flop, clock, 0] for flop, clock, _ in inner.cells]
            # Inversions after each inner flop up to the sub-module's scan_out pin
            for position, (_, _, to_out) in enumerate(inner.cells):
                following = inner.cells[position + 1][2] if position + 1 < len(inner.cells) else 0
                inner_elements[position][2] = to_out - following
            if elements:
                elements[-1][2] += inner.input_inversions
            else:
                inversions_before += inner.input_inversions
            elements += inner_elements
            net = pins.get(inner.scan_out)
            if net is None:
                raise NetlistError("%s chain %d: %s.%s is not connected" % (name, index, instance, inner.scan_out))
    else:
        raise NetlistError("%s chain %d: no end found" % (name, index))

    # Inversions from each stored bit to scan_out, counted backwards
    total = 0
    for flop, clock, after in reversed(elements):
        total += after
        chain.cells.insert(0, (flop, clock, total))
    chain.input_inversions = inversions_before
    cache[(name, index)] = chain
    return chain


def trace_all(modules, name):
    module = modules[name]
    indices = sorted(bit_index(port) for port, direction in module.ports.items()
                     if direction == "input" and re.match(r"^scan_in\[\d+\]$", port))
    if not indices:
        raise NetlistError("%s has no scan_in port" % name)
    cache = {}
    return [trace(modules, name, index, cache) for index in indices]


def all_flops(modules, name, prefix=""):
    flops = []
    for instance, (cell, _) in modules[name].instances.items():
        if is_flop(cell):
            flops.append(prefix + instance)
        elif cell in modules:
            flops += all_flops(modules, cell, prefix + instance + "/")
    return flops
