import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_entries import walk

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="routed DEF of the base")
parser.add_argument("--new", required=True, help="routed DEF of the patched design, which the comparison passes")
parser.add_argument("--patch", required=True, help="applied gate list")
parser.add_argument("--work", required=True)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
compare = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_base.py")

patched = set()
for line in open(args.patch):
    if line.strip() and not line.startswith("#"):
        fields = line.rstrip("\n").split("\t")
        patched |= {fields[5], fields[6]} - {"-"}


def run(new_def):
    result = subprocess.run([sys.executable, compare, "--base", args.base, "--new", new_def, "--patch", args.patch],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# FAULTS
# The first routed signal net and the first routed clock net outside the patch have one point of their
# wiring moved by a track, and the first placed cell other than a filler or tap cell moves by one site.
first_point = re.compile(r"(\+ ROUTED \S+ (?:\d+ )?\( )(-?\d+)")
placement = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)")


def pick_net(use):
    for section, name, text in walk(args.new):
        if section == "NETS" and name and name not in patched and "+ USE %s" % use in text and "+ ROUTED" in text:
            return name
    sys.exit("demo: no routed %s net outside the patch in %s" % (use.lower(), args.new))


def pick_component():
    for section, name, text in walk(args.new):
        if section != "COMPONENTS" or not name or not placement.search(text):
            continue
        if not re.match(r"(FILLER|TAPCELL)", text.split()[2]):
            return name
    sys.exit("demo: no placed component in %s" % args.new)


def altered_copy(path, section_wanted, target, pattern, step):
    with open(path, "w") as out:
        for section, name, text in walk(args.new):
            if section == section_wanted and name == target:
                text = pattern.sub(lambda match: match.group(1) + str(int(match.group(2)) + step), text, count=1)
            out.write(text)


signal_net = pick_net("SIGNAL")
clock_net = pick_net("CLOCK")
component = pick_component()
cases = [
    ("wiring of signal net %s moved by 36 nm" % signal_net, "NETS", signal_net, first_point, 36, signal_net),
    ("wiring of clock net %s moved by 36 nm" % clock_net, "NETS", clock_net, first_point, 36, clock_net),
    ("component %s moved by one site" % component, "COMPONENTS", component, placement, 54, component),
]

status, output = run(args.new)
if status != 0:
    print(output)
    sys.exit("demo: the comparison fails on the unchanged patched design, so the demonstration proves nothing")
print("DEMO unchanged patched design: passes")

missed = 0
for number, (label, section, target, pattern, step, named) in enumerate(cases):
    path = os.path.join(args.work, "case%d.def" % number)
    altered_copy(path, section, target, pattern, step)
    status, output = run(path)
    caught = status != 0 and named in output and "eco compare: FAIL" in output
    print("DEMO %s: %s" % (label, "caught" if caught else "MISSED"))
    for line in output.splitlines():
        if line.startswith("FAIL"):
            print("    " + line)
    if not caught:
        missed += 1
    os.remove(path)
if missed:
    sys.exit("demo: the comparison missed %d of %d faults" % (missed, len(cases)))
print("DEMO the comparison caught all %d faults" % len(cases))
