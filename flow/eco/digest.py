import argparse
import hashlib
import os
import re
import struct
import sys

# A DEF keeps its dates and the writer's paths in comment lines and HISTORY statements. Both are left out
# of its digest, every other line is taken as written.
DEF_LEFT_OUT = re.compile(r"^\s*(#|HISTORY\b)")

# A plain digest only repeats for a file without a time in it.
DATE_PATTERNS = [
    re.compile(r"\b(19|20)\d\d[-/.](0[1-9]|1[0-2])[-/.](0[1-9]|[12]\d|3[01])\b"),
    re.compile(r"\b([01]\d|2[0-3]):[0-5]\d:[0-5]\d\b"),
    re.compile(r"\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun)\w* +(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\w* +\d"),
]

# GDS RECORDS
BGNLIB, ENDLIB, BGNSTR, STRNAME, ENDSTR = 0x01, 0x04, 0x05, 0x06, 0x07
ELEMENTS = {0x08: "boundary", 0x09: "path", 0x0A: "sref", 0x0B: "aref", 0x0C: "text", 0x15: "node", 0x2D: "box"}
LAYER, ENDEL = 0x0D, 0x11
TYPE_RECORDS = (0x0E, 0x16, 0x2A, 0x2E)  # DATATYPE, TEXTTYPE, NODETYPE, BOXTYPE


def sha256_items(items):
    digest = hashlib.sha256()
    for item in items:
        digest.update(item)
    return digest.hexdigest()


def def_digest(path, show=False):
    digest = hashlib.sha256()
    left_out = 0
    with open(path, "rb") as stream:
        for number, line in enumerate(stream, 1):
            if DEF_LEFT_OUT.match(line.decode("ascii", "replace")):
                left_out += 1
                if show:
                    print("%s:%d: left out: %s" % (path, number, line.decode("ascii", "replace").rstrip()))
                continue
            digest.update(line)
    return [("def", "text", digest.hexdigest(), "%d lines left out" % left_out)]


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for number, line in enumerate(stream, 1):
            text = line.decode("utf-8", "replace")
            for pattern in DATE_PATTERNS:
                if pattern.search(text):
                    raise ValueError("%s:%d holds a date or time (%s), so its plain digest would not repeat"
                                     % (path, number, text.strip()[:80]))
            digest.update(line)
    return [("file", "bytes", digest.hexdigest(), "%d bytes" % os.path.getsize(path))]


# The whole stream is taken with the twelve date fields of BGNLIB and BGNSTR set to zero. Each layer and
# datatype then gets a digest of its sorted elements, each element with its structure's name, and the
# references get one of their own, so that a difference can be found.
def gds_digest(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    groups = {}
    position = 0
    structure = b""
    element = None
    element_start = 0
    key = None
    cleared = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut off at byte %d" % (path, position))
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError("%s: record of length %d at byte %d" % (path, length, position))
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError("%s: date record of length %d at byte %d" % (path, length, position))
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        elif record == STRNAME:
            structure = bytes(data[position + 4:position + length]).rstrip(b"\0")
        elif record in ELEMENTS:
            if element is not None:
                raise ValueError("%s: element without ENDEL before byte %d" % (path, position))
            element = record
            element_start = position
            key = "refs" if ELEMENTS[record] in ("sref", "aref") else None
            layer = None
        elif record == LAYER and element is not None:
            layer = struct.unpack_from(">h", data, position + 4)[0]
        elif record in TYPE_RECORDS and element is not None:
            key = "%d/%d" % (layer, struct.unpack_from(">h", data, position + 4)[0])
        elif record == ENDEL:
            if element is None:
                raise ValueError("%s: ENDEL without an element at byte %d" % (path, position))
            if key is None:
                raise ValueError("%s: %s element without a layer and type before byte %d"
                                 % (path, ELEMENTS[element], position))
            item = hashlib.sha256(structure + b"\0" + bytes(data[element_start:position + length])).digest()
            groups.setdefault(key, []).append(item)
            element = None
        elif record == ENDSTR:
            structure = b""
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("%s: no ENDLIB record" % path)
    if any(data[position:]):
        raise ValueError("%s: %d bytes after ENDLIB that are not padding" % (path, len(data) - position))
    if cleared < 2:
        raise ValueError("%s: %d date records, a library and a structure at least expected" % (path, cleared))

    def order(name):
        if name == "refs":
            return (1, 0, 0)
        layer_number, datatype = name.split("/")
        return (0, int(layer_number), int(datatype))

    rows = [("gds", "cleared", hashlib.sha256(data[:position]).hexdigest(), "%d time stamps cleared" % cleared)]
    for name in sorted(groups, key=order):
        items = sorted(groups[name])
        rows.append(("gds", name, sha256_items(items), "%d elements" % len(items)))
    return rows


def digest_file(path, show=False):
    if path.endswith(".def"):
        return def_digest(path, show)
    if path.endswith(".gds"):
        return gds_digest(path)
    return plain_digest(path)


def read_digests(path):
    entries = {}
    order = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) < 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
            name = (fields[1], fields[2])
            entries[name] = (fields[0], fields[3], fields[4].strip() if len(fields) > 4 else "")
            if fields[1] not in order:
                order.append(fields[1])
    if not entries:
        raise ValueError("%s holds no digest" % path)
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder that the file names are relative to")
    parser.add_argument("--compare", help="digest list to hold the files against; its files are the ones read")
    parser.add_argument("--out", help="write the digests here as well as to the output")
    parser.add_argument("--command", help="command to name in the header of --out")
    parser.add_argument("--show-left-out", action="store_true", help="print every DEF line that is left out")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    reference = None
    files = list(args.files)
    try:
        if args.compare:
            reference, listed = read_digests(args.compare)
            files = files or listed
        if not files:
            parser.error("no file to digest")

        rows = []
        for name in files:
            path = os.path.join(args.root, name)
            if not os.path.isfile(path):
                raise ValueError("%s: no such file" % path)
            for kind, key, digest, note in digest_file(path, args.show_left_out):
                rows.append((kind, name, key, digest, note))
    except (OSError, ValueError) as error:
        print("digest: FAIL: %s" % error)
        return 1

    width = max(len(row[1]) for row in rows)
    lines = ["%-4s  %-*s  %-9s  %s  %s" % (row[0], width, row[1], row[2], row[3], row[4]) for row in rows]
    print("digests of %s:" % args.root)
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("# Generated by: %s\n" % (args.command or " ".join(["python3"] + sys.argv)))
            stream.write("# Columns: kind, file under the build folder, part, SHA-256, count\n")
            for line in lines:
                stream.write(line + "\n")

    if reference is None:
        return 0

    found = {(row[1], row[2]): row[3] for row in rows}
    failures = []
    for name in files:
        parts = [key for (file_name, key) in reference if file_name == name]
        if not parts:
            failures.append("%s: not in %s" % (name, args.compare))
            continue
        missing = [key for key in parts if (name, key) not in found]
        extra = [key for (file_name, key) in found if file_name == name and (file_name, key) not in reference]
        changed = [key for key in parts if (name, key) in found and found[(name, key)] != reference[(name, key)][1]]
        if not (missing or extra or changed):
            print("same: %s" % name)
            continue
        layers = [key for key in changed + missing + extra if key not in ("text", "bytes", "cleared")]
        message = "%s differs" % name
        if layers:
            message += " on %s" % ", ".join(layers)
            if missing:
                message += " (missing here: %s)" % ", ".join(missing)
            if extra:
                message += " (not in the reference: %s)" % ", ".join(extra)
        failures.append(message)
    for failure in failures:
        print("DIFFERS: %s" % failure)
    if failures:
        print("digest compare FAIL: %d of %d files differ from %s" % (len(failures), len(files), args.compare))
        return 1
    print("digest compare PASS: %d files equal %s" % (len(files), args.compare))
    return 0


if __name__ == "__main__":
    sys.exit(main())
