#!/usr/bin/env python3
# Writes ring_node.sv, a faulty copy of it and the unchanged modules that the proof for dpc_top mutant 104 reads.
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

# RING NODE
text = drop_assertions((arguments.rtl / "site/ring_node.sv").read_text(), ["loop_latency_bound"], "ring_node")
(arguments.out / "ring_node.sv").write_text(text)

# FAULTY COPY
# The node arms without the write side's restart, so it can leave restart on its own.
bad = replace_once(text, r"^module ring_node \(", "module ring_node_faulty (", "module name")
enter = find_once(bad, r"^      ENTER: begin\n        if \((write_in_restart)\) begin\n", "ENTER transition")
bad = bad[:enter.start(1)] + "1'b1" + bad[enter.end(1):]
(arguments.out / "ring_node_faulty.sv").write_text(bad)

# NEIGHBOURS
for path in ["common/ring_stage.sv", "common/ring_crossing_settings.sv", "common/ring_crossing_snapshot.sv",
             "common/synchronizer.sv", "common/reset_sync.sv"]:
    text = drop_assertions((arguments.rtl / path).read_text(), [], path)
    (arguments.out / pathlib.Path(path).name).write_text(text)
