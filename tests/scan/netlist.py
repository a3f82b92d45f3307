import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]|\S")


class NetlistError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LEF PIN DIRECTIONS
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


# STRUCTURAL VERILOG
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port bit -> "input" or "output"
        self.port_order = []     # port names as declared, buses whole
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = {}      # instance -> (cell, {pin bit: net})
        self.drivers = {}        # net -> (instance, pin) or ("", port)
        self.loads = {}          # net -> [(instance, pin)], ports as ("", port)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError("%s: expected %s, found %s at token %d" % (self.path, expected, token, self.position))
        self.position += 1
        return token

    def until(self, stop):
        start = self.position
        while self.peek() != stop:
            self.take()
        return self.tokens[start:self.position]

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            value = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(int(width)))]
        name = unescape(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return module.bits(name)


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        parser = Parser(TOKEN.findall(text), path)
        while parser.peek() is not None:
            parser.take("module")
            module = Module(unescape(parser.take()))
            if parser.peek() == "(":
                parser.take("(")
                module.port_order = [unescape(token) for token in parser.until(")") if token != ","]
                parser.take(")")
            parser.take(";")
            read_body(parser, module)
            modules[module.name] = module
    return modules


def read_body(parser, module):
    while True:
        keyword = parser.take()
        if keyword == "endmodule":
            return
        if keyword in ("input", "output", "wire", "inout"):
            bus = None
            if parser.peek() == "[":
                parser.take()
                msb = int(parser.take())
                parser.take(":")
                lsb = int(parser.take())
                parser.take("]")
                bus = (msb, lsb)
            names = [unescape(token) for token in parser.until(";") if token != ","]
            parser.take(";")
            for name in names:
                if bus:
                    module.ranges[name] = bus
                if keyword in ("input", "output"):
                    for bit in module.bits(name):
                        module.ports[bit] = keyword
            continue
        if keyword == "assign":
            target = parser.expression(module)
            parser.take("=")
            source = parser.expression(module)
            parser.take(";")
            if len(target) != len(source):
                raise NetlistError("%s: assign of unequal widths in %s" % (parser.path, module.name))
            for left, right in zip(target, source):
                module.instances["assign:" + left] = ("assign", {"A": right, "Y": left})
            continue
        cell = unescape(keyword)
        if parser.peek() == "#":
            raise NetlistError("%s: parameterized instance of %s" % (parser.path, cell))
        name = unescape(parser.take())
        parser.take("(")
        pins = {}
        while parser.peek() != ")":
            parser.take(".")
            pin = unescape(parser.take())
            parser.take("(")
            nets = parser.expression(module) if parser.peek() != ")" else []
            parser.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, index)] = net
            if parser.peek() == ",":
                parser.take()
        parser.take(")")
        parser.take(";")
        module.instances[name] = (cell, pins)


def connect(module, modules, directions):
    for port, direction in module.ports.items():
        if direction == "input":
            module.drivers[port] = ("", port)
        else:
            module.loads.setdefault(port, []).append(("", port))
    for name, (cell, pins) in module.instances.items():
        cell_directions = pin_directions(cell, modules, directions)
        for pin, net in pins.items():
            if net.startswith("1'b"):
                continue
            direction = cell_directions.get(pin)
            if direction is None:
                raise NetlistError("%s: no direction for pin %s of cell %s" % (module.name, pin, cell))
            if direction == "output":
                if net in module.drivers:
                    raise NetlistError("%s: net %s has two drivers" % (module.name, net))
                module.drivers[net] = (name, pin)
            else:
                module.loads.setdefault(net, []).append((name, pin))


def pin_directions(cell, modules, directions):
    if cell == "assign":
        return {"A": "input", "Y": "output"}
    if cell in modules:
        return modules[cell].ports
    if cell in directions:
        return directions[cell]
    raise NetlistError("no LEF or netlist view of cell %s" % cell)


def load(paths, lef_paths, top=None):
    directions = read_lef_directions(lef_paths)
    modules = read_netlist(paths)
    if not modules:
        raise NetlistError("no module in %s" % " ".join(paths))
    for module in modules.values():
        connect(module, modules, directions)
    if top is None:
        used = {cell for module in modules.values() for cell, _ in module.instances.values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError("top module not clear among %s" % ", ".join(sorted(tops)))
        top = tops[0]
    if top not in modules:
        raise NetlistError("no module %s" % top)
    return modules, top


# CELL KINDS
def is_flop(cell):
    return re.match(r"^(SDFH|DFF|SDFL|DFFH|DFFL)", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


# Input pin that a buffer or inverter passes to Y, and whether it inverts
def through_pin(cell):
    if cell == "assign" or re.match(r"^(BUF|HB)", cell):
        return "A", False
    if re.match(r"^(INV|CKINV)", cell):
        return "A", True
    return None, False


# Port and clock gates that a clock pin traces back to through buffers and inverters
def clock_path(module, instance, pin="CLK"):
    gates = []
    net = module.instances[instance][1].get(pin)
    for _ in range(256):
        if net is None:
            return None, gates
        driver = module.drivers.get(net)
        if driver is None:
            return None, gates
        source, source_pin = driver
        if source == "":
            return source_pin, gates
        cell, pins = module.instances[source]
        if is_clock_gate(cell):
            gates.append(source)
            net = pins.get("CLK")
            continue
        passed, _ = through_pin(cell)
        if passed is None:
            return None, gates + [source]
        net = pins.get(passed)
    raise NetlistError("clock path from %s loops" % instance)
