#!/usr/bin/env python3
"""Fail demonstration of the top's floorplan check.

The check runs on the placed DEF as built, which must pass, and on copies with one fault each: two sites'
SRAMs swapped, so that each stands in the other site's span; the partitions one row higher, so that the
port strip is a row short; an SRAM moved next to its partition's clock pin; and a floorplan DEF with
standard cells taken out until the starting utilization is below the floor. Each copy must fail with its
own finding.
"""
import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(here, "..", "floorplan_check_top.py")
sys.path.insert(0, os.path.join(here, ".."))

from floorplan_check_top import UTILIZATION, UTILIZATION_TOLERANCE, Def, Lef

ROW_HEIGHT = 0.27


def component_pattern(name):
    return re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\w+)",
                      re.M)


def location(text, name):
    match = component_pattern(name).search(text)
    if not match:
        raise ValueError("no placed component %s" % name)
    return int(match.group(2)), int(match.group(3)), match.group(5)


def move(text, name, x, y, orient):
    text, count = component_pattern(name).subn(lambda m: "%s%d %d%s%s" % (m.group(1), x, y, m.group(4), orient), text)
    if count != 1:
        raise ValueError("component %s found %d times" % (name, count))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    text = open(args.placed).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Each case is a placed DEF, a floorplan DEF (None for the one as built) and the finding that it must give.
    cases = []
    try:
        first = r"buffers\[0\].u_sram_estimate.u_ram"
        second = r"buffers\[1\].u_sram_estimate.u_ram"
        a, b = location(text, first), location(text, second)
        swapped = move(move(text, first, *b), second, *a)
        cases.append(("SRAMs of two sites swapped", swapped, None,
                      "buffers[0].u_sram_estimate.u_ram of u_site0 spans"))

        raised = text
        for k in range(4):
            x, y, orient = location(raised, "u_site%d" % k)
            raised = move(raised, "u_site%d" % k, x, y + round(ROW_HEIGHT * units), orient)
        cases.append(("port strip a row short", raised, None, "u_site0 top is"))

        near = r"buffers\[0\].u_sram_even.u_ram"
        x, y, orient = location(text, near)
        shifted = move(text, near, x + round(4 * 2.16 * units), y, orient)
        cases.append(("SRAM beside its partition's clock pin", shifted, None,
                      "buffers[0].u_sram_even.u_ram stands within"))

        # Standard cells come out of the floorplan until it stands half a point below the floor.
        lef = Lef(args.lef)
        plan = Def(args.floorplan)
        core = (max(row[2] for row in plan.rows) - min(row[0] for row in plan.rows)) * \
            (max(row[1] for row in plan.rows) + ROW_HEIGHT - min(row[1] for row in plan.rows))
        area = sum(lef.size[component["master"]][0] * lef.size[component["master"]][1]
                   for component in plan.components.values() if not component["master"].startswith("TAPCELL"))
        excess = area - (UTILIZATION - UTILIZATION_TOLERANCE - 0.005) * core
        lines = open(args.floorplan).read().split("\n")
        kept = []
        for line in lines:
            words = line.split()
            if excess > 0 and len(words) > 2 and words[0] == "-" and words[2] in lef.size and \
                    re.match(r"(AND|NAND|NOR|OR|AO|OA|XOR|XNOR|INV)", words[2]) and words[1] in plan.components:
                width, height = lef.size[words[2]]
                excess -= width * height
                continue
            kept.append(line)
        if excess > 0:
            raise ValueError("the floorplan holds too few standard cells to fall below the floor")
        cases.append(("starting utilization below the floor", text, "\n".join(kept), "below the floor"))
    except ValueError as error:
        sys.exit("FLOORPLAN DEMO FAIL: %s" % error)

    def run(path, floorplan):
        command = [sys.executable, CHECK, "--lef"] + args.lef + ["--floorplan", floorplan, "--placed", path,
                                                               "--setup", args.setup]
        result = subprocess.run(command, capture_output=True, text=True)
        failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        complete = re.search(r"^floorplan check: (passed|failed)$", result.stdout, re.M) is not None
        return result.returncode, failures, complete

    status, baseline, complete = run(args.placed, args.floorplan)
    print("unchanged layout: %s" % ("; ".join(baseline) if baseline else "passed" if complete and status == 0
                                      else "no result"))
    missed = 0 if complete and status == 0 else 1
    for number, (title, placed, floorplan, finding) in enumerate(cases):
        path = os.path.join(args.work, "case%d.def" % number)
        with open(path, "w") as handle:
            handle.write(placed)
        if floorplan is None:
            floorplan = args.floorplan
        else:
            with open(os.path.join(args.work, "case%d_floorplan.def" % number), "w") as handle:
                handle.write(floorplan)
            floorplan = handle.name
        status, failures, complete = run(path, floorplan)
        found = [failure for failure in failures if finding in failure]
        caught = status != 0 and complete and found and not any(finding in failure for failure in baseline)
        missed += 0 if caught else 1
        print("%s %s: %s" % ("caught" if caught else "MISSED", title, found[0] if found else "no such finding"))
    if missed:
        sys.exit("FLOORPLAN DEMO FAIL: %d of %d cases not as expected" % (missed, len(cases) + 1))
    print("FLOORPLAN DEMO PASS: %d cases" % len(cases))


if __name__ == "__main__":
    main()
