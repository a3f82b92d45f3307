import re

SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
    "GROUPS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SCANCHAINS", "FILLS",
}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def walk(path):
    """Yields (section, name, text) for each entry of a DEF section, and (section, None, line) for every
    other line, with section None outside the sections. Header and END lines belong to their section."""
    section = None
    entry = None
    name = None
    with open(path) as def_file:
        for line in def_file:
            if entry is not None:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    yield section, name, "".join(entry)
                    entry = None
                continue
            words = line.split()
            if section is None:
                if words and words[0] in SECTIONS:
                    section = words[0]
                yield section, None, line
                continue
            if words[:2] == ["END", section]:
                yield section, None, line
                section = None
                continue
            if words and words[0] == "-":
                name = words[1]
                if line.rstrip().endswith(";"):
                    yield section, name, line
                else:
                    entry = [line]
                continue
            yield section, None, line
    if entry is not None or section is not None:
        raise ValueError("%s ends inside section %s" % (path, section))


def connections(net_text):
    """The (instance, pin) pairs of a NETS entry, with PIN for a port."""
    head = net_text.split("+", 1)[0]
    return set(CONNECTION.findall(head))
