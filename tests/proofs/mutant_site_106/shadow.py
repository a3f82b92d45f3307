#!/usr/bin/env python3
# Writes freq_loop_shadow.sv, loop_phase_shadow.sv and the unchanged modules that the proof of dpc_site mutant 106 reads.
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


def uses(text, name):
    # A port name (.angle) is not a use of the signal.
    return len(re.findall(rf"(?<![.\w]){name}\b", text))


def rename(text, name, new):
    return re.sub(rf"(?<![.\w]){name}\b", new, text)


def identifiers(text):
    # Sized constants such as 3'd0 hold no identifier.
    return set(re.findall(r"(?<!['\w])[A-Za-z_]\w*", re.sub(r"//[^\n]*", "", text)))


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()
arguments.out.mkdir(parents=True, exist_ok=True)

# SHADOW OF LOOP_PHASE
# The mutant holds low_end at 1. Its only reader is sum_end, whose only reader is vector_valid, so the
# mutant's copy is those two registers, built from the design's own lines.
text = (arguments.rtl / "site/loop_phase.sv").read_text()
text = replace_once(text, r"^module loop_phase \(", "module loop_phase_shadow (", "module name")
port = find_once(text, r"^([ \t]*)output logic\s+vector_valid,.*?\n", "vector_valid port")
text = text[:port.end()] + f"{port.group(1)}output logic               vector_valid_mutant,\n" + text[port.end():]

if uses(text, "low_end") != 3 or uses(text, "sum_end") != 3:
    fail("low_end or sum_end is used where the mutant's copy does not follow it")
low_read = find_once(text, r"^([ \t]*)sum_end <= low_end;\n", "sum_end register").group(0)
valid_reset = find_once(text, r"^([ \t]*)vector_valid <= 1'b0;\n", "vector_valid reset").group(0)
valid_next = find_once(text, r"^([ \t]*)vector_valid <= sum_valid && sum_end;\n", "vector_valid register").group(0)

end_mutant = rename(replace_once(low_read, r"\blow_end\b", "1'b1", "low_end read"), "sum_end", "sum_end_mutant")
reset_mutant = rename(valid_reset, "vector_valid", "vector_valid_mutant")
next_mutant = rename(rename(valid_next, "vector_valid", "vector_valid_mutant"), "sum_end", "sum_end_mutant")
mutant = ("\n  // MUTANT 106\n"
          "  logic sum_end_mutant;\n\n"
          "  always_ff @(posedge clk) begin\n"
          "    if (rst) begin\n"
          f"{reset_mutant}"
          "    end else begin\n"
          f"{next_mutant}"
          "    end\n"
          "  end\n\n"
          "  always_ff @(posedge clk) begin\n"
          f"{end_mutant}"
          "  end\n")
text = replace_once(text, r"\nendmodule\s*$", mutant + "\nendmodule\n", "end of loop_phase")
(arguments.out / "loop_phase_shadow.sv").write_text(text)

# SHADOW OF FREQ_LOOP
# A second CORDIC takes the mutant's vector_valid beside the original. The peak readouts leave on
# peak_readout for the invariant, and the proof reads the rest of the state by name.
text = (arguments.rtl / "site/freq_loop.sv").read_text()
text = replace_once(text, r"^module freq_loop #\(", "module freq_loop_shadow #(", "module name")

# The latency check and its counter are the bench's.
checks = find_once(text, r"^  // CHECKS\n.*?^`endif\n", "checks")
if "loop_latency: assert property" not in checks.group(0):
    fail("checks: no loop_latency assertion")
text = text[:checks.start()] + text[checks.end():]
text = drop_assertions(text, [], "freq_loop")

last = find_once(text, r"output logic\s+\[1:0\]\s+peak_point(?=\n\);)", "end of the port list")
text = text[:last.end()] + ",\n  output logic                     peak_readout" + text[last.end():]

phase = find_once(text, r"^  loop_phase u_phase \(\n.*?\n  \);\n", "loop_phase instance")
instance = replace_once(phase.group(0), r"loop_phase u_phase", "loop_phase_shadow u_phase", "phase module")
connection = find_once(instance, r"^[ \t]*\.vector_valid\s+\(vector_valid\),\n", "vector_valid connection")
instance = (instance[:connection.end()] + "    .vector_valid_mutant (vector_valid_mutant),\n" +
            instance[connection.end():])
text = text[:phase.start()] + "  logic                   vector_valid_mutant;\n\n" + instance + text[phase.end():]

# The angle must reach the rest of the loop only through the filter, read with angle_valid, so that equal
# angle_valid and equal angles whenever it is high leave every output unchanged.
cordic = find_once(text, r"^  loop_cordic u_cordic \(\n.*?\n  \);\n", "loop_cordic instance")
readers = {
    "angle_valid": ["assign filter_load = angle_valid || orphan;", "assign filter_apply = angle_valid && corr_complete;"],
    "angle": [".angle      (angle),"],
}
outside = text[:cordic.start()] + text[cordic.end():]
for name, expected in readers.items():
    found = [line.split("//")[0].strip() for line in outside.splitlines()
             if uses(line.split("//")[0], name) and not re.match(r"^\s*logic\b", line)]
    if found != expected:
        fail(f"{name} is read at {found}, not only at {expected}")
find_once(text, r"^  loop_filter #\(\n.*?\) u_filter \(\n.*?\.apply\s+\(filter_apply\),\n.*?\.angle\s+\(angle\),\n",
          "filter connections")

cordic_copy = cordic.group(0)
for name in ["u_cordic", "vector_valid", "angle_valid", "angle"]:
    cordic_copy = rename(cordic_copy, name, f"{name}_mutant")
mutant = ("  // MUTANT 106\n"
          "  logic                   angle_valid_mutant;\n"
          "  logic signed [15:0]     angle_mutant;\n\n" + cordic_copy + "\n"
          "  assign peak_readout = best_valid;\n\n")
text = replace_once(text, r"\nendmodule\s*$", "\n" + mutant + "endmodule\n", "end of freq_loop")
(arguments.out / "freq_loop_shadow.sv").write_text(text)

# FILTER AND CORDIC STRUCTURE
# The filter reads its angle only where it applies an update, so only with angle_valid.
text = (arguments.rtl / "site/loop_filter.sv").read_text()
increments = find_once(text, r"^    if \(load\) begin\n      if \(apply\) begin\n(.*?)^      end else begin\n",
                       "filter increments")
body = text[find_once(text, r"^\);\n", "filter ports").end():]
if uses(body, "angle") != uses(increments.group(1), "angle"):
    fail("loop_filter reads angle outside its applied update")

# The CORDIC's data registers take only the load, the vector, the step and themselves, so two copies
# loaded in the same cycle from the same vector, with the same resets, hold the same angle.
text = (arguments.rtl / "site/loop_cordic.sv").read_text()
body = text[find_once(text, r"^\);\n", "CORDIC ports").end():]
data = find_once(body, r"^  always_comb begin\n.*?^  end\n", "CORDIC iterations").group(0)
data += find_once(body, r"^  // LOAD INTO THE RIGHT HALF-PLANE\n.*?^  end\n", "CORDIC load").group(0)
allowed = {"load", "vector_x", "vector_y", "x", "y", "turned", "step", "first_shift", "second_shift",
           "middle_x", "middle_y", "middle_angle", "next_x", "next_y", "next_angle", "STEP_ANGLE",
           "always_comb", "always_ff", "posedge", "clk", "begin", "end", "if", "else"}
if identifiers(data) - allowed:
    fail(f"loop_cordic's data path reads {sorted(identifiers(data) - allowed)}")
shifts = find_once(body, r"^  // ITERATIONS\n(  assign [^\n]*\n)+", "CORDIC shifts").group(0)
if identifiers(shifts) - {"assign", "first_shift", "second_shift", "step"}:
    fail("loop_cordic's shifts read more than the step")
step = find_once(body, r"^  // STEP CONTROL\n.*?^  end\n", "CORDIC step control").group(0)
if identifiers(step) - {"always_ff", "posedge", "clk", "begin", "end", "if", "else", "rst", "busy", "step",
                        "angle_valid", "load", "LAST_STEP"}:
    fail("loop_cordic's step control reads more than reset, load and its own state")

# NEIGHBOURS
neighbours = {
    "site/dmrs_corr.sv": ["ring_sharing", "re_spacing"],
    "site/corr_lane.sv": [],
    "common/trig_table.sv": [],
    "site/loop_energy.sv": [],
    "site/loop_peak.sv": [],
    "site/loop_cordic.sv": [],
    "site/loop_filter.sv": [],
}
for path, labels in neighbours.items():
    text = drop_assertions((arguments.rtl / path).read_text(), labels, path)
    (arguments.out / pathlib.Path(path).name).write_text(text)
