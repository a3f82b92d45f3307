#!/usr/bin/env python3
# Writes cest_ctrl_shadow.sv and the unchanged modules that the proof of dpc_top mutant 93 reads.
import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"shadow.py: {message}")


def find_once(text, pattern, what):
    matches = list(re.finditer(pattern, text, re.MULTILINE | re.DOTALL))
    if len(matches) != 1:
        fail(f"{what}: expected exactly one match, found {len(matches)}")
    return matches[0]


def replace_once(text, pattern, replacement, what):
    match = find_once(text, pattern, what)
    return text[:match.start()] + replacement + text[match.end():]


def drop_assertions(text, labels, name):
    for label in labels:
        text = replace_once(text, rf"^[ \t]*{label}: assert property \(.*?\);\n", "", f"{name}: {label}")
    if "assert property" in text:
        fail(f"{name}: an assertion is left that the proof does not know of")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()
arguments.out.mkdir(parents=True, exist_ok=True)

# SHADOW OF CEST_CTRL
text = (arguments.rtl / "top/cest_ctrl.sv").read_text()
text = replace_once(text, r"^module cest_ctrl \(", "module cest_ctrl_shadow (", "module name")
port = find_once(text, r"^([ \t]*)output logic\s+read_stale,.*?\n", "read_stale port")
text = text[:port.end()] + f"{port.group(1)}output logic         read_stale_mutant,\n" + text[port.end():]

# The mutant takes the design's own stale register with its read enable tied high.
register = find_once(text, r"^  always_ff @\(posedge clk\) begin\n    if \(read\) begin\n"
                     r"      read_stale <= [^\n]*;\n    end\n  end\n", "read_stale register")
mutant = replace_once(register.group(0), r"if \(read\)", "if (1'b1)", "read enable")
mutant = replace_once(mutant, r"\bread_stale\b", "read_stale_mutant", "mutant register name")
text = text[:register.end()] + "\n" + mutant + text[register.end():]

text = drop_assertions(text, ["no_word_overrun"], "cest_ctrl")
(arguments.out / "cest_ctrl_shadow.sv").write_text(text)

# NEIGHBOURS
neighbours = {
    "top/sbuf_ctrl.sv": ["no_lost_consume", "one_sender", "no_overfill", "no_record_overflow", "words_apart"],
    "top/sram_write_buffer.sv": ["no_overrun"],
    "top/transport_stage.sv": [],
}
for path, labels in neighbours.items():
    text = drop_assertions((arguments.rtl / path).read_text(), labels, path)
    (arguments.out / pathlib.Path(path).name).write_text(text)
