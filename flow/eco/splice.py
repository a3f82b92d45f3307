import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_entries import connections, walk

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF of the patched design with the patched nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the patched nets")
parser.add_argument("--nets", required=True, help="file of the patched nets' names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as names:
    patched = set(names.read().split())
if not patched:
    sys.exit("splice: no patched net in %s" % args.nets)

# ROUTED WIRING
# Every other net of the scratch session was special. Its NETS entry then holds connections alone, and a
# held net with regular wiring there means that the router took it.
routed = {}
routed_vias = {}
for section, name, text in walk(args.routed):
    if name is None:
        continue
    if section == "NETS":
        if name in patched:
            routed[name] = text
        elif "+ ROUTED" in text:
            sys.exit("splice: held net %s has regular wiring in the scratch session" % name)
    elif section == "VIAS":
        routed_vias[name] = text
missing = sorted(patched - set(routed))
if missing:
    sys.exit("splice: the scratch session has no entry for %s" % ", ".join(missing))

# SPLICE
# The patched DEF keeps its order. Vias that the router made for the patched nets join its VIAS section.
base_vias = {}
for section, name, text in walk(args.patched):
    if section == "VIAS" and name is not None:
        base_vias[name] = text
new_vias = []
for name, text in routed_vias.items():
    if name not in base_vias:
        new_vias.append(text)
    elif base_vias[name] != text:
        sys.exit("splice: via %s differs between the patched and the routed DEF" % name)

spliced = 0
vias_written = False
with open(args.out, "w") as out:
    for section, name, text in walk(args.patched):
        if section == "VIAS" and name is None and text.startswith("VIAS"):
            out.write("VIAS %d ;\n" % (len(base_vias) + len(new_vias)))
            vias_written = True
            continue
        if section == "VIAS" and name is None and text.startswith("END VIAS"):
            out.writelines(new_vias)
        if section == "NETS" and name in patched:
            if connections(text) != connections(routed[name]):
                sys.exit("splice: %s connects other pins in the scratch session than in the patched DEF" % name)
            text = routed[name]
            spliced += 1
        out.write(text)
if new_vias and not vias_written:
    sys.exit("splice: the router made %d vias but %s has no VIAS section" % (len(new_vias), args.patched))
if spliced != len(patched):
    sys.exit("splice: %d of %d patched nets found in %s" % (spliced, len(patched), args.patched))
print("splice: %d patched nets spliced into %s, %d vias added" % (spliced, args.out, len(new_vias)))
