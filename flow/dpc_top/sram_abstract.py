import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYERS
# The same numbers as the routed top's own pins: drawn metal, pin shape and label, with the outline on
# the die area layer, as the partition's cell has it.
metal = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OUTLINE = (235, 0)

# ABSTRACT
text = open(args.lef).read()
macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(args.macro), re.escape(args.macro)),
                  text, re.M | re.S)
if not macro:
    sys.exit("sram_abstract: no macro %s in %s" % (args.macro, args.lef))
body = macro.group(1)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
pins = {}
for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    shapes = []
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer not in metal:
                sys.exit("sram_abstract: pin %s has a shape on %s" % (pin.group(1), layer))
            shapes.append((layer, [float(word) for word in words[1:5]]))
    if not shapes:
        sys.exit("sram_abstract: pin %s has no shape" % pin.group(1))
    pins[pin.group(1)] = shapes
if not size or not pins:
    sys.exit("sram_abstract: %s has no size or no pins" % args.macro)

# MERGE
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()
if len(top) != 1:
    sys.exit("sram_abstract: %d top cells in %s" % (len(top), args.gds))
top = top[0]
cell = layout.cell(args.macro)
partition = layout.cell(args.partition)
if cell is None or not cell.is_empty():
    sys.exit("sram_abstract: %s has no empty cell %s" % (args.gds, args.macro))
if partition is None or partition.is_empty():
    sys.exit("sram_abstract: %s has no layout of %s" % (args.gds, args.partition))

cell.shapes(layout.layer(*OUTLINE)).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))
for name, shapes in pins.items():
    for layer, (x1, y1, x2, y2) in shapes:
        box = db.DBox(x1, y1, x2, y2)
        cell.shapes(layout.layer(metal[layer], 0)).insert(box)
        cell.shapes(layout.layer(metal[layer], PIN_DATATYPE)).insert(box)
        cell.shapes(layout.layer(metal[layer], LABEL_DATATYPE)).insert(db.DText(name, box.center().x, box.center().y))

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + 1
layout.write(args.out)
print("sram_abstract: %s, %d pins of %s drawn, %d placed, %d of %s placed" % (
    args.out, len(pins), args.macro, placed.get(args.macro, 0), placed.get(args.partition, 0), args.partition))
