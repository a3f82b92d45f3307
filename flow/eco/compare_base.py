import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_entries import connections, walk

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="routed DEF of the base")
parser.add_argument("--new", required=True, help="routed DEF of the patched design")
parser.add_argument("--patch", required=True, help="applied gate list")
args = parser.parse_args()

# GATE LIST
moves = {}
for number, line in enumerate(open(args.patch), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 7:
        sys.exit("compare: gate list line %d has %d columns, not 7" % (number, len(fields)))
    gate, kind, instance, cell, pin, net, base_net = fields
    moves[(instance, pin)] = (net, base_net, kind)
if not moves:
    sys.exit("compare: no connection in %s" % args.patch)
patched = {net for net, base_net, kind in moves.values() if net != "-"}
patched |= {base_net for net, base_net, kind in moves.values() if base_net != "-"}


def digest(text):
    return hashlib.sha1(text.encode()).digest()


def load(path):
    """Outside lines, section headers and a digest of every entry by section and name. The patched nets
    keep their text, for their connections."""
    outside = []
    headers = {}
    entries = {}
    patched_text = {}
    clock_nets = set()
    for section, name, text in walk(path):
        if section is None:
            outside.append(text)
        elif name is None:
            headers.setdefault(section, []).append(text)
        else:
            table = entries.setdefault(section, {})
            if name in table:
                sys.exit("compare: %s lists %s twice in %s" % (path, name, section))
            table[name] = digest(text)
            if section == "NETS":
                if name in patched:
                    patched_text[name] = text
                if "+ USE CLOCK" in text:
                    clock_nets.add(name)
    return outside, headers, entries, patched_text, clock_nets


base_outside, base_headers, base_entries, base_patched, base_clocks = load(args.base)
new_outside, new_headers, new_entries, new_patched, new_clocks = load(args.new)
faults = []


def fault(message):
    faults.append(message)
    print("FAIL " + message)


def names(items, limit=5):
    items = sorted(items)
    more = " and %d more" % (len(items) - limit) if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


# DESIGN, DIE, ROWS AND TRACKS
if base_outside != new_outside:
    for base_line, new_line in zip(base_outside, new_outside):
        if base_line != new_line:
            fault("outside the sections, %r became %r" % (base_line.strip(), new_line.strip()))
            break
    else:
        fault("outside the sections, %d lines became %d" % (len(base_outside), len(new_outside)))
for section in sorted(set(base_headers) ^ set(new_headers)):
    fault("section %s is in only one of the two DEFs" % section)

# SECTIONS KEPT WHOLE
# Components, pins, supply wiring and every other section must be equal entry by entry. A via that the
# router made for the patched nets may join VIAS, but none of the base's vias may change.
for section in sorted(set(base_entries) | set(new_entries)):
    if section == "NETS":
        continue
    base_table = base_entries.get(section, {})
    new_table = new_entries.get(section, {})
    missing = set(base_table) - set(new_table)
    added = set(new_table) - set(base_table)
    changed = {name for name in set(base_table) & set(new_table) if base_table[name] != new_table[name]}
    if missing:
        fault("%s: %d entries of the base are missing: %s" % (section, len(missing), names(missing)))
    if changed:
        fault("%s: %d entries differ from the base: %s" % (section, len(changed), names(changed)))
    if added and section != "VIAS":
        fault("%s: %d entries are not in the base: %s" % (section, len(added), names(added)))
    if not (missing or changed or (added and section != "VIAS")):
        extra = ", %d vias added" % len(added) if added else ""
        print("compare: %s, %d entries of the base identical%s" % (section, len(base_table), extra))
    if section not in ("VIAS",) and base_headers.get(section) != new_headers.get(section):
        fault("%s: header or closing lines differ" % section)

# NETS
base_nets = base_entries.get("NETS", {})
new_nets = new_entries.get("NETS", {})
missing = set(base_nets) - set(new_nets)
if missing:
    fault("NETS: %d nets of the base are missing: %s" % (len(missing), names(missing)))
unlisted = set(new_nets) - set(base_nets) - patched
if unlisted:
    fault("NETS: %d nets are neither in the base nor in the gate list: %s" % (len(unlisted), names(unlisted)))
held = set(base_nets) - patched
changed = {name for name in held & set(new_nets) if base_nets[name] != new_nets[name]}
if changed:
    fault("NETS: %d nets outside the patch differ from the base: %s" % (len(changed), names(changed)))
changed_clocks = changed & base_clocks
if changed_clocks:
    fault("NETS: %d clock nets differ from the base: %s" % (len(changed_clocks), names(changed_clocks)))
patched_clocks = patched & base_clocks
if patched_clocks:
    fault("NETS: the gate list patches clock nets: %s" % names(patched_clocks))
print("compare: NETS, %d of %d nets outside the patch identical, %d clock nets among them" %
      (len(held & set(new_nets)) - len(changed), len(held), len(held & base_clocks) - len(changed_clocks)))

# PATCHED NETS
# Each patched net must connect exactly the base's pins with the gate list's moves applied, and be routed
# wherever it joins two pins or more.
rerouted = 0
for name in sorted(patched):
    if name not in new_patched:
        fault("patched net %s is not in %s" % (name, args.new))
        continue
    expected = connections(base_patched[name]) if name in base_patched else set()
    for (instance, pin), (net, base_net, kind) in moves.items():
        if base_net == name:
            expected.discard((instance, pin))
        if net == name:
            expected.add((instance, pin))
    found = connections(new_patched[name])
    if found != expected:
        extra = ["%s/%s" % pair for pair in found - expected]
        lost = ["%s/%s" % pair for pair in expected - found]
        fault("patched net %s: connections differ from the gate list (extra %s, missing %s)" %
              (name, names(extra) or "none", names(lost) or "none"))
    routed = "+ ROUTED" in new_patched[name]
    if len(found) > 1 and not routed:
        fault("patched net %s joins %d pins but has no wiring" % (name, len(found)))
    if name not in base_nets or base_nets[name] != new_nets.get(name):
        rerouted += 1
    state = "new" if name not in base_nets else "base"
    print("patched net %s: %s net, %d pins, %s" % (name, state, len(found), "routed" if routed else "unrouted"))

instances = {instance for instance, pin in moves}
spares = {instance for (instance, pin), (net, base_net, kind) in moves.items() if kind == "spare"}
print("compare: %d patched nets (%d new), %d nets rerouted, %d cells touched (%d spares, %d others), %d pins moved" %
      (len(patched), len(patched - set(base_nets)), rerouted, len(instances), len(spares), len(instances - spares),
       len(moves)))
if faults:
    print("eco compare: FAIL, %d differences outside the patch or in its connections" % len(faults))
    sys.exit(1)
print("eco compare: PASS, the patched design differs from the base only in the patched nets")
