#!/usr/bin/env python3
# Writes dmrs_corr_shadow.sv and the unchanged modules that the proof of dpc_top mutant 6 reads.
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

# SHADOW OF DMRS_CORR
text = (arguments.rtl / "site/dmrs_corr.sv").read_text()
text = replace_once(text, r"^module dmrs_corr #\(", "module dmrs_corr_shadow #(", "module name")
port = find_once(text, r"^([ \t]*)output logic\s+corr_complete,.*?\n", "corr_complete port")
text = text[:port.end()] + f"{port.group(1)}output logic                     corr_complete_mutant,\n" + text[port.end():]

# The mutant's copy of the slot state is the design's own text, renamed, with bit 2 of the subcarrier
# held at 0 where symbol_first compares it with 0.
starts = [find_once(text, rf"^  assign {name} = [^\n]*;\n", name).group(0)
          for name in ["symbol_first", "first_start", "second_start"]]
state = find_once(text, r"^  // SLOT STATE\n(?:  //[^\n]*\n)*(  always_ff @\(posedge clk\) begin\n.*?\n  end\n)",
                  "slot state block")
mutant = "".join(starts) + "\n" + state.group(1)
internal = ["symbol_first", "first_start", "second_start", "first_open", "first_done", "second_open", "first_slot"]

# Every use of the renamed signals must lie in the copied text, or the mutant reaches further than the copy.
for name in internal:
    if len(re.findall(rf"\b{name}\b", text)) != 1 + len(re.findall(rf"\b{name}\b", mutant)):
        fail(f"{name} is used outside the slot state")

mutant = replace_once(mutant, r"tap_subcarrier == 12'd0", "{tap_subcarrier[11:3], 1'b0, tap_subcarrier[1:0]} == 12'd0",
                      "symbol_first comparison")
for name in internal + ["corr_complete"]:
    mutant, count = re.subn(rf"\b{name}\b", f"{name}_mutant", mutant)
    if count == 0:
        fail(f"slot state block: {name} not found")
declarations = "".join(f"  var type({name}) {name}_mutant;\n" for name in internal)
text = text[:state.end()] + "\n  // MUTANT 6\n" + declarations + "\n" + mutant + text[state.end():]

text = drop_assertions(text, ["ring_sharing", "re_spacing"], "dmrs_corr")
(arguments.out / "dmrs_corr_shadow.sv").write_text(text)

# NEIGHBOURS
for path in ["site/corr_lane.sv", "common/trig_table.sv"]:
    text = drop_assertions((arguments.rtl / path).read_text(), [], path)
    (arguments.out / pathlib.Path(path).name).write_text(text)
