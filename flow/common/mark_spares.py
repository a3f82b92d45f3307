#!/usr/bin/env python3
# Draws a box around each spare cell cluster on a layout picture that covers the die at a known
# resolution. OpenROAD draws no selection outside its GUI, so the boxes are drawn on its picture.
import argparse
import re
import sys

import klayout.lay as lay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def spare_cells(def_path):
    units = None
    die = None
    cells = []
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name, master, x, y = found.groups()
                    cells.append((name, master, int(x), int(y)))
    if units is None or die is None:
        sys.exit("mark_spares: %s has no units or die area" % def_path)
    return units, die, cells


def net_segments(def_path, names):
    """Wire centre lines of the named nets, in DEF units, from the NETS section."""
    segments = []
    wanted = set(names)
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words and words[0] == "-" and len(words) > 1:
                current = words[1] if words[1] in wanted else None
            if current is None:
                continue
            for part in re.split(r"\b(?:ROUTED|NEW)\b", line)[1:]:
                points = []
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                segments.extend(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="microns a pixel")
    parser.add_argument("--patch-nets", help="file of net names to draw, one a line, such as the ECO's patched nets")
    parser.add_argument("--detail", help="second picture: the patched nets' area, cut from the marked picture")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, cells = spare_cells(args.def_path)
    if not cells:
        sys.exit("mark_spares: no spare cell in %s" % args.def_path)

    clusters = {}
    for name, master, x, y in cells:
        if master not in sizes:
            sys.exit("mark_spares: no LEF size for %s" % master)
        width, height = sizes[master]
        cluster = re.sub(r"_(\d+|flop|tie_lo|tie_hi)$", "", name)
        low_x, low_y = x / units, y / units
        box = clusters.setdefault(cluster, [low_x, low_y, low_x + width, low_y + height])
        box[0] = min(box[0], low_x)
        box[1] = min(box[1], low_y)
        box[2] = max(box[2], low_x + width)
        box[3] = max(box[3], low_y + height)

    image = lay.PixelBuffer.read_png(args.picture)
    columns, rows = image.width(), image.height()
    origin_x, origin_y = die[0] / units, die[1] / units
    # White boxes with a black edge stand out from every layer's colour.
    white = 0xFFFFFFFF
    black = 0xFF000000
    margin = 1.0

    def pixel(x, y):
        column = int(round((x - origin_x) / args.resolution))
        row = rows - 1 - int(round((y - origin_y) / args.resolution))
        return min(max(column, 0), columns - 1), min(max(row, 0), rows - 1)

    for low_x, low_y, high_x, high_y in clusters.values():
        left, bottom = pixel(low_x - margin, low_y - margin)
        right, top = pixel(high_x + margin, high_y + margin)
        for thickness, colour in ((0, white), (1, white), (2, white), (3, black)):
            for column in range(left - thickness, right + thickness + 1):
                column = min(max(column, 0), columns - 1)
                image.set_pixel(column, max(top - thickness, 0), colour)
                image.set_pixel(column, min(bottom + thickness, rows - 1), colour)
            for row in range(top - thickness, bottom + thickness + 1):
                row = min(max(row, 0), rows - 1)
                image.set_pixel(max(left - thickness, 0), row, colour)
                image.set_pixel(min(right + thickness, columns - 1), row, colour)
    # PATCHED NETS
    # Drawn in magenta, three pixels wide, over everything else.
    drawn = []
    if args.patch_nets:
        with open(args.patch_nets) as handle:
            names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        segments = net_segments(args.def_path, names)
        if not segments:
            sys.exit("mark_spares: none of the %d nets of %s has wiring in %s" % (len(names), args.patch_nets, args.def_path))
        magenta = 0xFFFF00FF
        for (x1, y1), (x2, y2) in segments:
            start, end = pixel(x1 / units, y1 / units), pixel(x2 / units, y2 / units)
            steps = max(abs(end[0] - start[0]), abs(end[1] - start[1]), 1)
            for step in range(steps + 1):
                column = start[0] + (end[0] - start[0]) * step // steps
                row = start[1] + (end[1] - start[1]) * step // steps
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        image.set_pixel(min(max(column + dx, 0), columns - 1), min(max(row + dy, 0), rows - 1), magenta)
                drawn.append((column, row))
        print("mark_spares: %d wire segments of %d patched nets drawn" % (len(segments), len(names)))
    image.write_png(args.picture)
    print("mark_spares: %d clusters of %d spare cells boxed on %s" % (len(clusters), len(cells), args.picture))

    if args.detail:
        if not drawn:
            sys.exit("mark_spares: --detail needs --patch-nets")
        border = int(round(15.0 / args.resolution))
        left = max(min(column for column, _ in drawn) - border, 0)
        right = min(max(column for column, _ in drawn) + border, columns - 1)
        top = max(min(row for _, row in drawn) - border, 0)
        bottom = min(max(row for _, row in drawn) + border, rows - 1)
        scale = 3
        detail = lay.PixelBuffer((right - left + 1) * scale, (bottom - top + 1) * scale)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                colour = image.pixel(column, row)
                for dy in range(scale):
                    for dx in range(scale):
                        detail.set_pixel((column - left) * scale + dx, (row - top) * scale + dy, colour)
        detail.write_png(args.detail)
        print("mark_spares: detail of %d x %d pixels, three times enlarged, on %s" % (right - left + 1, bottom - top + 1, args.detail))


if __name__ == "__main__":
    main()
