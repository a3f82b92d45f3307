#!/usr/bin/env python3
import argparse
import difflib
import pathlib
import re
import sys

SITE_CTRL = "rtl/top/site_ctrl.sv"
RING_NODE = "rtl/site/ring_node.sv"


def saturating_sum(name):
    """Count at 255 instead of wrapping, in the sum of up to four drops."""
    pattern = re.compile(r"\b(%s) <= \1 \+ ([^;]+);" % name)

    def replace(match):
        total = " ".join(match.group(2).split())
        return "%s <= {1'b0, %s} + %s > 9'd255 ? 8'd255 : %s + %s;" % (name, name, total, name, total)

    return pattern, replace


def saturating_increment(name):
    pattern = re.compile(r"\b(%s) <= \1 \+ 8'd1;" % name)
    return pattern, "%s <= %s + 8'(%s != 8'hFF);" % (name, name, name)


CASES = {
    "site_ctrl_late_saturates": (SITE_CTRL, "tests/unit/site_ctrl.f", *saturating_sum("late_count")),
    "site_ctrl_mismatch_saturates": (SITE_CTRL, "tests/unit/site_ctrl.f", *saturating_sum("mismatch_count")),
    "site_ctrl_overrun_saturates": (SITE_CTRL, "tests/unit/site_ctrl.f", *saturating_sum("overrun_count")),
    # Site 3's overrun drop left out of the overrun count
    "site_ctrl_overrun_site3": (SITE_CTRL, "tests/unit/site_ctrl.f", re.compile(r"8'\(overrun_drop\[3\]\)"),
                                "8'(1'b0)"),
    "ring_node_loop_late_saturates": (RING_NODE, "tests/unit/ring_node.f",
                                      *saturating_increment("loop_late_count")),
    "ring_node_error_saturates": (RING_NODE, "tests/unit/ring_node.f", *saturating_increment("error_count")),
    # Bit 5 of the late count's next value held at 0
    "ring_node_loop_late_bit5": (RING_NODE, "tests/unit/ring_node.f",
                                 re.compile(r"\bloop_late_count <= loop_late_count \+ 8'd1;"),
                                 "loop_late_count <= (loop_late_count + 8'd1) & 8'hDF;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    source, file_list, pattern, replacement = CASES[args.case]
    original = pathlib.Path(source).read_text()
    changed, count = pattern.subn(replacement, original)
    if count != 1 or changed == original:
        sys.exit("bad copy %s: the substitution applied %d times to %s" % (args.case, count, source))

    # File list with the copy in place of the committed module
    lines = pathlib.Path(file_list).read_text().splitlines()
    if lines.count(source) != 1:
        sys.exit("bad copy %s: %s does not list %s once" % (args.case, file_list, source))
    args.out.mkdir(parents=True, exist_ok=True)
    copy = args.out / pathlib.Path(source).name
    copy.write_text(changed)
    lines[lines.index(source)] = str(copy)
    (args.out / "sources.f").write_text("\n".join(lines) + "\n")

    for line in difflib.unified_diff(original.splitlines(), changed.splitlines(), source, str(copy), n=0,
                                     lineterm=""):
        print(line)


if __name__ == "__main__":
    main()
