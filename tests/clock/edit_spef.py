import re


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


class EditError(Exception):
    pass


def edit(spef, out, rename_pin=(), cell=(), add_load=()):
    with open(spef) as handle:
        lines = handle.read().split("\n")

    # NAME MAP
    index = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        found = re.match(r"^(\*\d+) (\S+)$", line)
        if found:
            index[found.group(2)] = found.group(1)

    def mapped(name):
        key = spef_name(name)
        if key not in index and name not in index:
            raise EditError("%s is not in the name map" % name)
        return index.get(key, index.get(name))

    # PINS AND CELLS
    renames = {}
    for instance, old, new in rename_pin:
        renames["%s:%s" % (mapped(instance), old)] = "%s:%s" % (mapped(instance), new)
    cells = {mapped(instance): name for instance, name in cell}
    touched = {token.split(":")[0] for token in renames} | set(cells)
    pin_token = re.compile(r"(%s):([A-Za-z0-9_]+)\b" % "|".join(re.escape(token) for token in touched or ["*0"]))
    for number, line in enumerate(lines):
        if not touched or not pin_token.search(line):
            continue
        line = pin_token.sub(lambda match: renames.get(match.group(0), match.group(0)), line)
        found = re.match(r"^\*I (\*\d+):\S+ [IOB] .*\*D (\S+)$", line)
        if found and found.group(1) in cells:
            line = line[:line.rindex("*D ")] + "*D " + cells[found.group(1)]
        lines[number] = line

    # ADDED LOADS
    for net, instance, pin, load_cell in add_load:
        head = "*D_NET %s " % mapped(net)
        starts = [number for number, line in enumerate(lines) if line.startswith(head)]
        if len(starts) != 1:
            raise EditError("no parasitics of net %s" % net)
        start = starts[0]
        end = lines.index("*END", start)
        conn = lines.index("*CONN", start, end)
        drivers = [line.split()[1] for line in lines[conn:end] if re.match(r"^\*I \S+ O", line) or re.match(r"^\*P \S+ I", line)]
        if not drivers:
            raise EditError("net %s has no driver" % net)
        # An instance that the extraction never saw goes in by its own name.
        known = spef_name(instance) in index or instance in index
        load = "%s:%s" % (mapped(instance) if known else spef_name(instance), pin)
        res = lines.index("*RES", start, end) if "*RES" in lines[start:end] else None
        if res is None:
            raise EditError("net %s has no resistors" % net)
        lines[res + 1:res + 1] = ["0 %s %s 1" % (drivers[0], load)]
        lines[conn + 1:conn + 1] = ["*I %s I *D %s" % (load, load_cell)]

    with open(out, "w") as handle:
        handle.write("\n".join(lines))
