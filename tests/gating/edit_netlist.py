import re


class EditError(Exception):
    pass


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "


# Start and end offsets of an instance statement in the netlist text
def find_instance(text, name):
    key = escaped(name)
    found = []
    position = text.find(key)
    while position >= 0:
        after = text[position + len(key):position + len(key) + 8].lstrip(" \t")
        line = text[text.rfind("\n", 0, position) + 1:position].split()
        if after.startswith("(") and len(line) == 1 and text[position - 1] in " \t":
            found.append(text.rfind("\n", 0, position) + 1)
        position = text.find(key, position + 1)
    if len(found) != 1:
        raise EditError("%d instances named %s" % (len(found), name))
    return found[0], text.index(";", found[0]) + 1


def cell_of(text, name):
    start, end = find_instance(text, name)
    return text[start:end].split()[0]


def pin_net(text, name, pin):
    start, end = find_instance(text, name)
    found = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), text[start:end])
    if not found:
        raise EditError("%s has no pin %s" % (name, pin))
    return found.group(1).strip()


# Instance and pin that drive a net, among the given output pins
def driver_of(text, net, pins=("Y", "GCLK")):
    found = []
    for pin in pins:
        key = ".%s(%s)" % (pin, net)
        position = text.find(key)
        while position >= 0:
            found.append((position, pin))
            position = text.find(key, position + 1)
    if len(found) != 1:
        raise EditError("%d drivers of net %s" % (len(found), net))
    head = text.rindex(";", 0, found[0][0]) + 1
    name = re.match(r"\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|\S+)", text[head:]).group(1)
    return name.lstrip("\\"), found[0][1]


def connect_pin(statement, pin, net):
    pattern = re.compile(r"\.%s\(([^()]*)\)" % re.escape(pin))
    if pattern.search(statement):
        return pattern.sub(lambda match: ".%s(%s)" % (pin, net), statement, count=1)
    close = statement.rindex(")")
    return statement[:close] + ",\n    .%s(%s))" % (pin, net) + statement[close + 1:]


def edit_instance(text, name, connect=(), rename=(), cell=None):
    start, end = find_instance(text, name)
    statement = text[start:end]
    for old, new in rename:
        statement = statement.replace(".%s(" % old, ".%s(" % new, 1)
    for pin, net in connect:
        statement = connect_pin(statement, pin, net)
    if cell:
        statement = re.sub(r"^([ \t]*)[A-Za-z_][A-Za-z0-9_]*", lambda match: match.group(1) + cell, statement, count=1)
    return text[:start] + statement + text[end:]


# Adds a copy of an instance under a new name, with some pins moved, before the end of its module
def copy_instance(text, name, new, connect=()):
    start, end = find_instance(text, name)
    statement = text[start:end].replace(escaped(name), escaped(new), 1)
    for pin, net in connect:
        statement = connect_pin(statement, pin, net)
    close = text.index("endmodule", end)
    return text[:close] + statement + "\n" + text[close:]


# Puts a clock gate in the place of each SRAM's leaf buffer, enabled by the SRAM's chip enable, for
# tests of a top that has no SRAM gates yet, and resizes the SRAM gates that exist where asked. Returns
# the new text, the changes that the parasitics need and the SRAM and gate pairs.
def gate_memories(text, memory_cell, gate_cell, scan_enable_net, resize=False):
    memories = re.findall(r"^[ \t]*%s[ \t]+(\\\S+|\S+)[ \t]*\(" % re.escape(memory_cell), text, re.M)
    if not memories:
        raise EditError("no instance of %s" % memory_cell)
    changes = {"rename_pin": [], "cell": [], "add_load": []}
    gates = []
    memories = [memory.lstrip("\\") for memory in memories]
    for memory in memories:
        clock = pin_net(text, memory, "clk")
        buffer, pin = driver_of(text, clock)
        if pin == "GCLK":
            if resize:
                text = edit_instance(text, buffer, cell=gate_cell)
                changes["cell"].append((buffer, gate_cell))
            gates.append(buffer)
            continue
        if not cell_of(text, buffer).startswith("BUF"):
            raise EditError("%s drives the clock of %s and is no buffer" % (buffer, memory))
        enable = pin_net(text, memory, "ce_in")
        text = edit_instance(text, buffer, rename=[("A", "CLK"), ("Y", "GCLK")],
                             connect=[("ENA", enable), ("SE", scan_enable_net)], cell=gate_cell)
        changes["rename_pin"] += [(buffer, "A", "CLK"), (buffer, "Y", "GCLK")]
        changes["cell"].append((buffer, gate_cell))
        changes["add_load"] += [(enable, buffer, "ENA", gate_cell), (scan_enable_net, buffer, "SE", gate_cell)]
        gates.append(buffer)
    return text, changes, list(zip(memories, gates))
