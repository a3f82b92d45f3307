import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--partition-gds", required=True)
parser.add_argument("--gds", required=True)
args = parser.parse_args()

platform = os.path.abspath(args.platform)
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF files go by absolute path, because the technology file counts them from the DEF's folder.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", "fakeram_256x128.lef"), os.path.abspath(args.partition_lef)]
config.lef_files = lef_files
config.read_lef_with_def = False

# LAYOUTS
# Cells and the partition take their layout from GDS through their FOREIGN names. The kit ships the SRAM
# as an abstract only, so its cell stays empty, as in the kit's own flow.
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if len(gds_files) != 4:
    sys.exit("merge: expected the kit's four cell GDS files, found %d" % len(gds_files))
if not os.path.exists(args.partition_gds):
    sys.exit("merge: no partition GDS %s" % args.partition_gds)
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files + [os.path.abspath(args.partition_gds)]

layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit("merge: %d top cells in %s" % (len(top_cells), args.def_file))
top = top_cells[0]
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("fakeram_256x128"):
        continue
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(cell.name)
if empty:
    sys.exit("merge: %d cells without layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

partition = layout.cell("dpc_site")
if partition is None or partition.child_cells() == 0:
    sys.exit("merge: the partition has no layout from %s" % args.partition_gds)

drawn = set()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if not top.begin_shapes_rec(layer_index).at_end():
        drawn.add((info.layer, info.datatype))
for via in ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)):
    if via not in drawn:
        sys.exit("merge: no shapes on via layer %d/%d, so the route's vias were lost" % via)

layout.write(args.gds)
print("merge: %s, top cell %s, %d cells with layout" % (args.gds, top.name, len(top.called_cells())))
