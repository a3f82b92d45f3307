#!/usr/bin/env python3
import argparse
import difflib
import pathlib
import re
import subprocess
import sys

SITE_CTRL = "rtl/top/site_ctrl.sv"
RING_NODE = "rtl/site/ring_node.sv"
SBUF_CTRL = "rtl/top/sbuf_ctrl.sv"
INGRESS_WRITE = "rtl/site/fh_ingress_write.sv"
CHAN_EST = "rtl/site/chan_est.sv"
CEST_CTRL = "rtl/top/cest_ctrl.sv"
ALIGN_CTRL = "rtl/top/align_ctrl.sv"


def wrapping_sum(name):
    """Count modulo 256 again, as release 1.2 did."""
    pattern = re.compile(r"\b(%s) <= (\w+)\[8\] \? 8'hFF : \2\[7:0\];" % name)
    return pattern, r"\1 <= \2[7:0];"


def hold_only_at_top(name):
    """Hold only a count that is already at 255, so several drops at once from below wrap."""
    pattern = re.compile(r"\b(%s) <= (\w+)\[8\] \? 8'hFF : \2\[7:0\];" % name)
    return pattern, r"\1 <= \1 == 8'hFF ? 8'hFF : \2[7:0];"


def wrapping_increment(name):
    pattern = re.compile(r" && %s != 8'hFF\)" % name)
    return pattern, ")"


SUBSTITUTIONS = {
    "site_ctrl_late_wraps": (SITE_CTRL, "tests/unit/site_ctrl.f", *wrapping_sum("late_count")),
    "site_ctrl_mismatch_wraps": (SITE_CTRL, "tests/unit/site_ctrl.f", *wrapping_sum("mismatch_count")),
    "site_ctrl_overrun_wraps": (SITE_CTRL, "tests/unit/site_ctrl.f", *wrapping_sum("overrun_count")),
    "site_ctrl_late_hold_at_top": (SITE_CTRL, "tests/unit/site_ctrl.f", *hold_only_at_top("late_count")),
    "site_ctrl_mismatch_hold_at_top": (SITE_CTRL, "tests/unit/site_ctrl.f", *hold_only_at_top("mismatch_count")),
    "site_ctrl_overrun_hold_at_top": (SITE_CTRL, "tests/unit/site_ctrl.f", *hold_only_at_top("overrun_count")),
    # Site 3's overrun drop left out of the overrun count
    "site_ctrl_overrun_site3": (SITE_CTRL, "tests/unit/site_ctrl.f", re.compile(r"9'\(overrun_drop\[3\]\)"),
                                "9'(1'b0)"),
    "ring_node_loop_late_wraps": (RING_NODE, "tests/unit/ring_node.f", *wrapping_increment("loop_late_count")),
    "ring_node_error_wraps": (RING_NODE, "tests/unit/ring_node.f", *wrapping_increment("error_count")),
    # Bit 5 of the late count's next value held at 0
    "ring_node_loop_late_bit5": (RING_NODE, "tests/unit/ring_node.f",
                                 re.compile(r"\bloop_late_count <= loop_late_count \+ 8'd1;"),
                                 "loop_late_count <= (loop_late_count + 8'd1) & 8'hDF;"),
    # dpc_top mutant 16: bit 3 of timer 2's count inverted where it is compared with the limit
    "site_ctrl_timer2_bit3": (SITE_CTRL, "tests/unit/late_timeout.f",
                              re.compile(r"\bassign late_drop\[k\] = waiting\[k\] && waited == LATE_LIMIT - 13'd1;"),
                              "assign late_drop[k] = waiting[k] && (k == 2 ? waited ^ 13'd8 : waited) == LATE_LIMIT - 13'd1;"),
    # dpc_top mutant 15 of release 2.1, moved to the newest word's age: bit 0 of its register's output held
    # at 1 for every reader
    "sbuf_ctrl_age_last_bit0": (SBUF_CTRL, "tests/unit/sbuf_age.f", [
        (re.compile(r"^  logic \[AGE_WORDS-1:0\]\[7:0\] newest_age;.*\n", re.MULTILINE),
         "  logic [AGE_WORDS-1:0][7:0] newest_age_register;\n  logic [AGE_WORDS-1:0][7:0] newest_age;\n\n"
         "  assign newest_age = {newest_age_register[AGE_WORDS-1:1], newest_age_register[0] | 8'd1};\n", 1),
        (re.compile(r"^(\s+)newest_age\[(\w+)\] <= ", re.MULTILINE), r"\1newest_age_register[\2] <= ", 4),
    ]),
    # fh_tready follows the full flag while the ingress drops beats
    "ingress_ready_full_while_waiting": (INGRESS_WRITE, "tests/unit/tag_error.f",
                                         re.compile(r"\(waiting && !after_last\) \|\| !full\)"), "!full)"),
    # Estimates scaled by 964 / 32768
    "chan_est_scale_964": (CHAN_EST, "tests/unit/tag_error.f", [(re.compile(r"\* 32'sd965;"), "* 32'sd964;", 2)]),
    # A read of the first group beyond the bank's group count taken as fresh
    "cest_ctrl_group_at_count": (CEST_CTRL, "tests/unit/group_stale.f",
                                 re.compile(r"\bcandidate_group\[r\] >= bank_groups\[bank\]"),
                                 "candidate_group[r] > bank_groups[bank]"),
    # The last RE started forgotten after the late-site limit without a start, while words still reach a buffer
    "align_sent_forget_unquiet": (ALIGN_CTRL, "tests/unit/held_join.f",
                                  re.compile(r"\bassign sent_quiet = !start && present == 4'd0;"),
                                  "assign sent_quiet = !start;"),
    # A joining word behind the last RE started discarded only while no site is active, and held otherwise
    "align_hold_behind_sent": (ALIGN_CTRL, "tests/unit/held_join.f",
                               re.compile(r"\|\| behind_sent\[k\]\)\);"), "|| (active == 4'd0 && behind_sent[k])));"),
    # The block's hold-off of an active site never counted, so no lead is ever lost
    "align_backlog_ignored": (ALIGN_CTRL, "tests/unit/held_join.f",
                              re.compile(r"if \(\(held_in_period \|\| holding_active\) && hold_units != 7'h7F\) begin"),
                              "if (1'b0) begin"),
    # A site that restarts during a backlog keeps its lead known
    "align_restart_keeps_lead": (ALIGN_CTRL, "tests/unit/held_join.f",
                                 re.compile(r"assign lose\[k\] = clear\[k\] \|\| "), "assign lose[k] = "),
    # A site without a word for 17 periods keeps its lead
    "align_idle_keeps_lead": (ALIGN_CTRL, "tests/unit/held_join.f",
                              re.compile(r"assign lose\[k\] = clear\[k\] \|\| idle == IDLE_TICKS \|\| "),
                              "assign lose[k] = clear[k] || "),
    # No measurement of the slot length ever proves the hold-off harmless
    "align_measure_never_proves": (ALIGN_CTRL, "tests/unit/held_join.f",
                                   re.compile(r"hold_proved <= 1'b1;"), "hold_proved <= 1'b0;"),
    # Every measurement of the slot length proves the hold-off harmless
    "align_measure_always_proves": (ALIGN_CTRL, "tests/unit/held_join.f",
                                    re.compile(r"\n\s*&& advanced \+ 3'\(slot_step\[measure_site\]\) <= MEASURE_SLOTS && advanced != 3'd7\)"),
                                    ")"),
}

# The module as an earlier commit holds it, in place of the committed one
EARLIER = {
    "site_ctrl_earlier": (SITE_CTRL, "tests/unit/site_ctrl.f"),
    "ring_node_earlier": (RING_NODE, "tests/unit/ring_node.f"),
}


def earlier_text(commit, source):
    result = subprocess.run(["git", "show", "%s:%s" % (commit, source)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("bad copy: git cannot show %s at %s: %s" % (source, commit, result.stderr.strip()))
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(SUBSTITUTIONS) + sorted(EARLIER))
    parser.add_argument("--commit", help="commit whose module the earlier cases take")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if args.case in EARLIER:
        if not args.commit:
            sys.exit("bad copy %s: --commit is required" % args.case)
        source, file_list = EARLIER[args.case]
        original = pathlib.Path(source).read_text()
        changed = earlier_text(args.commit, source)
        if changed == original:
            sys.exit("bad copy %s: %s is the same at %s as in the checkout" % (args.case, source, args.commit))
    else:
        source, file_list, *edits = SUBSTITUTIONS[args.case]
        if len(edits) == 2:
            edits = [(edits[0], edits[1], 1)]
        else:
            edits = edits[0]
        original = pathlib.Path(source).read_text()
        changed = original
        for pattern, replacement, expected in edits:
            changed, count = pattern.subn(replacement, changed)
            if count != expected:
                sys.exit("bad copy %s: a substitution applied %d times to %s, not %d" % (args.case, count, source,
                                                                                       expected))
        if changed == original:
            sys.exit("bad copy %s: the copy of %s is unchanged" % (args.case, source))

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
