#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Tap and filler cells carry no logic, so they count in neither share.
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    macro = None
    return classes


def components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit("VT FAIL: %s has no COMPONENTS section" % path)
    found = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit("VT FAIL: %s: component not parsed: %s" % (path, statement.strip()[:80]))
        placed = "PLACED" in words or "FIXED" in words
        found.append((words[1], words[2], placed))
    if len(found) != int(match.group(1)):
        sys.exit("VT FAIL: %s declares %s components and lists %d" % (path, match.group(1), len(found)))
    return found


def count(path, classes):
    counts = collections.Counter()
    blocks = collections.Counter()
    for name, master, placed in components(path):
        if not placed:
            sys.exit("VT FAIL: %s: %s is not placed" % (path, name))
        kind = classes.get(master)
        if kind is None:
            sys.exit("VT FAIL: %s: no LEF view of %s" % (path, master))
        if kind.startswith("BLOCK"):
            blocks[master] += 1
            continue
        if kind.startswith(PHYSICAL):
            counts["physical"] += 1
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or match.group(1) not in FLAVOURS:
            sys.exit("VT FAIL: %s: threshold flavour of %s not known" % (path, master))
        counts[FLAVOURS[match.group(1)]] += 1
    return counts, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of the cells")
    parser.add_argument("--partition", nargs=2, metavar=("MASTER", "DEF"), action="append", default=[],
                        help="a placed partition, counted once for each of its instances")
    args = parser.parse_args()

    paths = [args.def_path] + args.lef + [path for _, path in args.partition]
    for path in paths:
        if not os.path.isfile(path):
            sys.exit("VT FAIL: missing %s" % path)
    classes = lef_classes(args.lef)

    counts, blocks = count(args.def_path, classes)
    rows = [("own cells", counts)]
    whole = collections.Counter(counts)
    for master, path in args.partition:
        if blocks[master] == 0:
            sys.exit("VT FAIL: no instance of %s in %s" % (master, args.def_path))
        inner, _ = count(path, classes)
        for key, value in inner.items():
            whole[key] += value * blocks[master]
        rows.append(("%d x %s" % (blocks[master], master), inner))
    if len(rows) > 1:
        rows.append(("whole block", whole))

    failures = []
    print("%-16s %8s %8s %8s %8s %8s" % ("", "cells", "SLVT", "LVT", "RVT", "share"))
    for label, row in rows:
        logic = sum(row[flavour] for flavour in FLAVOURS.values())
        if logic == 0:
            sys.exit("VT FAIL: %s: no standard cell counted" % label)
        share = row["SLVT"] / logic
        print("%-16s %8d %8d %8d %8d %7.1f%%" % (label, logic, row["SLVT"], row["LVT"], row["RVT"], 100 * share))
        if share > args.limit:
            failures.append("%s: SLVT share %.1f%% over %.0f%%" % (label, 100 * share, 100 * args.limit))
    for failure in failures:
        print("VT FAIL: %s" % failure)
    if failures:
        sys.exit(1)
    print("VT PASS: %s" % args.def_path)


if __name__ == "__main__":
    main()
