import argparse
import struct
import sys

STRNAME, BOUNDARY, PATH, LAYER, DATATYPE, XY, ENDEL = 0x06, 0x08, 0x09, 0x0D, 0x0E, 0x10, 0x11

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="file to change in place")
parser.add_argument("--structure", required=True)
parser.add_argument("--layer", type=int, required=True)
parser.add_argument("--datatype", type=int, required=True)
parser.add_argument("--dx", type=int, required=True, help="shift in database units")
args = parser.parse_args()

with open(args.gds, "rb") as stream:
    data = bytearray(stream.read())

# The structure's first boundary or path on the layer moves by dx, every point of it.
position = 0
structure = ""
in_shape = False
layer = datatype = xy = None
moved = None
while position + 4 <= len(data):
    length, record = struct.unpack_from(">HB", data, position)
    if length < 4:
        sys.exit("move_shape: record of length %d at byte %d" % (length, position))
    if record == STRNAME:
        structure = bytes(data[position + 4:position + length]).rstrip(b"\0").decode()
    elif record in (BOUNDARY, PATH) and structure == args.structure:
        in_shape = True
        layer = datatype = xy = None
    elif in_shape and record == LAYER:
        layer = struct.unpack_from(">h", data, position + 4)[0]
    elif in_shape and record == DATATYPE:
        datatype = struct.unpack_from(">h", data, position + 4)[0]
    elif in_shape and record == XY:
        xy = (position + 4, (length - 4) // 8)
    elif in_shape and record == ENDEL:
        in_shape = False
        if (layer, datatype) == (args.layer, args.datatype) and xy is not None:
            start, points = xy
            for index in range(points):
                offset = start + 8 * index
                struct.pack_into(">i", data, offset, struct.unpack_from(">i", data, offset)[0] + args.dx)
            moved = (start, points)
            break
    position += length

if moved is None:
    sys.exit("move_shape: no boundary or path on %d/%d in %s of %s" % (args.layer, args.datatype, args.structure, args.gds))
with open(args.gds, "wb") as stream:
    stream.write(data)
print("move_shape: %d points at byte %d of %s moved by %d on %d/%d in %s" % (moved[1], moved[0], args.gds, args.dx,
                                                                           args.layer, args.datatype, args.structure))
