#!/usr/bin/env python3
# Writes dpc_top mutant 104's copy of fh_ingress_write and a file list that takes it in place of the committed module.
import argparse
import difflib
import pathlib
import re
import sys

SOURCE = "rtl/site/fh_ingress_write.sv"
FILE_LIST = "tests/unit/ingress_disable.f"

# enable_sync held at 1 in 'take && enable_sync', in the logic of fail_beat
PATTERN = re.compile(r"^(  assign fail_beat = take && )enable_sync( && !waiting && !check_ok;)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    original = pathlib.Path(SOURCE).read_text()
    changed, count = PATTERN.subn(r"\g<1>1'b1\g<2>", original)
    if count != 1:
        sys.exit("ingress mutant: the fail_beat line matched %d times in %s, not once" % (count, SOURCE))

    lines = pathlib.Path(FILE_LIST).read_text().splitlines()
    if lines.count(SOURCE) != 1:
        sys.exit("ingress mutant: %s does not list %s once" % (FILE_LIST, SOURCE))
    args.out.mkdir(parents=True, exist_ok=True)
    copy = args.out / pathlib.Path(SOURCE).name
    copy.write_text(changed)
    lines[lines.index(SOURCE)] = str(copy)
    (args.out / "sources.f").write_text("\n".join(lines) + "\n")

    for line in difflib.unified_diff(original.splitlines(), changed.splitlines(), SOURCE, str(copy), n=0,
                                     lineterm=""):
        print(line)


if __name__ == "__main__":
    main()
