#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "gating"))

from edit_netlist import EditError, cell_of, copy_instance, driver_of, edit_instance, gate_memories, pin_net
from edit_spef import edit as edit_spef


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# Nearest clock gate that drives a net through buffers, or None
def gate_above(text, net):
    for _ in range(64):
        try:
            name, pin = driver_of(text, net)
        except EditError:
            return None
        if pin == "GCLK":
            return name
        net = pin_net(text, name, "A")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--router", required=True, help="command that runs a Tcl script of the flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--memory", default="fakeram_256x128")
    parser.add_argument("--memory-gate", default="ICGx8DC_ASAP7_75t_L")
    parser.add_argument("--small-gate", default="ICGx1_ASAP7_75t_L")
    parser.add_argument("--top-gate", default="u_top_gate.u_icg")
    parser.add_argument("--core-gate", default="u_core_gate.u_icg")
    parser.add_argument("--ring-gate", default="u_ring_gate.u_icg")
    parser.add_argument("--sram-leaves", required=True, help="the clock stage's record of the SRAM gates' leaf buffers")
    parser.add_argument("--stage-buffer-source", default="clock_trunk_middle", help="a buffer of the tree to copy")
    parser.add_argument("--stage-buffer", default="BUFx16f_ASAP7_75t_L")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # TARGETS
    # The mutated fine gate is the first synthesized gate below the partition's regional gate.
    top = read(args.top_netlist)
    site = read(args.partition_netlist)
    fine = sorted(set(re.findall(r"^\s*ICG\S+\s+\\(clockgate\$_\d+)\s", site, re.M)), key=lambda name: int(name.split("_")[-1]))
    cases = []
    try:
        scan_enable = pin_net(top, args.top_gate, "SE")
        memory = re.search(r"^\s*%s\s+(\\\S+|\S+)\s*\(" % re.escape(args.memory), top, re.M).group(1).lstrip("\\")
        logic_net = pin_net(top, memory, "ce_in")
        fine = [name for name in fine if gate_above(site, pin_net(site, name, "CLK")) == args.core_gate][:1]
        if not fine:
            raise EditError("no fine gate below %s in %s" % (args.core_gate, args.partition_netlist))
        fine = fine[0]
        fine_clock = pin_net(site, fine, "CLK")
        ring_clock = pin_net(site, args.ring_gate, "GCLK")
        cell = cell_of(site, fine)

        # Each case: title, top netlist and its parasitic changes, partition netlist and its changes, finding
        cases.append(("regional gate enabled by logic",
                      edit_instance(top, args.top_gate, connect=[("ENA", logic_net)]),
                      {"add_load": [(logic_net, args.top_gate, "ENA", "ICGx1_ASAP7_75t_R")]}, None, None,
                      "%s: enable comes from" % args.top_gate))
        cases.append(("fine gate moved to the partition's clock pin", None, None,
                      edit_instance(site, fine, connect=[("CLK", "core_clk")]),
                      {"add_load": [("core_clk", fine, "CLK", cell)]},
                      "2 regional gates at a trunk tap"))
        cases.append(("fine gate moved below the ring node's gate", None, None,
                      edit_instance(site, fine, connect=[("CLK", ring_clock)]),
                      {"add_load": [(ring_clock, fine, "CLK", cell)]},
                      "/%s: gate with a live enable below always-enabled" % fine))
        cases.append(("fine gate that clocks nothing", None, None,
                      copy_instance(site, fine, "demo_gate", [("GCLK", "demo_gate_clock")]),
                      {"add_load": [(fine_clock, "demo_gate", "CLK", cell)]},
                      "/demo_gate: fine gate drives no core_clk sink"))
        gated, changes, pairs = gate_memories(top, args.memory, args.memory_gate, scan_enable)
        shared = pin_net(gated, pairs[0][1], "GCLK")
        doubled = edit_instance(gated, pairs[1][0], connect=[("clk", shared)])
        doubled_changes = dict(changes, add_load=changes["add_load"] + [(shared, pairs[1][0], "clk", args.memory)])
        cases.append(("SRAM gate that clocks two SRAMs", doubled, doubled_changes, None, None,
                      "%s: SRAM gate drives 2 SRAM clock pins" % pairs[0][1]))
        small, small_changes, _ = gate_memories(top, args.memory, args.small_gate, scan_enable, resize=True)
        cases.append(("SRAM gates of the smallest size", small, small_changes, None, None,
                      ": SRAM clock pin at"))
        # A stage behind one SRAM's gate, and one in front of another's
        memories = [memory.lstrip("\\") for memory in
                    re.findall(r"^[ \t]*%s[ \t]+(\\\S+|\S+)[ \t]*\(" % re.escape(args.memory), top, re.M)]
        first, second = memories[0], memories[1]
        first_gate, pin = driver_of(top, pin_net(top, first, "clk"))
        if pin != "GCLK":
            raise EditError("%s is not clocked by a gate" % first)
        gate_clock = pin_net(top, first_gate, "GCLK")
        staged = edit_instance(top, first, connect=[("clk", "demo_stage_clock")])
        staged = copy_instance(staged, args.stage_buffer_source, "demo_stage", [("A", gate_clock), ("Y", "demo_stage_clock")])
        cases.append(("stage between an SRAM's gate and its clock pin", staged,
                      {"add_load": [(gate_clock, "demo_stage", "A", args.stage_buffer)]}, None, None,
                      "%s: clock pin driven by demo_stage" % first))
        second_gate, _ = driver_of(top, pin_net(top, second, "clk"))
        feed = pin_net(top, second_gate, "CLK")
        fed = edit_instance(top, second_gate, connect=[("CLK", "demo_feed_clock")])
        fed = copy_instance(fed, args.stage_buffer_source, "demo_feed", [("A", feed), ("Y", "demo_feed_clock")])
        cases.append(("stage in front of an SRAM's gate", fed,
                      {"add_load": [(feed, "demo_feed", "A", args.stage_buffer)]}, None, None,
                      "%s: its gate is fed neither beside its leaf buffer" % second))
        cases.append(("no record of the SRAM gates' leaf buffers", None, None, None, None,
                      "no record of the SRAM gates' leaf buffers"))
    except (EditError, AttributeError, IndexError) as error:
        sys.exit("TRUNK DEMO FAIL: %s" % error)

    # MUTANTS
    runs = [("unchanged", args.top_netlist, args.top_spef, args.partition_netlist, args.partition_spef, args.sram_leaves)]
    for number, (title, top_text, top_changes, site_text, site_changes, finding) in enumerate(cases):
        if top_text is None and site_text is None:
            folder = os.path.join(args.work, "case%d" % number)
            os.makedirs(folder, exist_ok=True)
            runs.append((title, args.top_netlist, args.top_spef, args.partition_netlist, args.partition_spef,
                         os.path.join(folder, "no_record.txt")))
            continue
        folder = os.path.join(args.work, "case%d" % number)
        os.makedirs(folder, exist_ok=True)
        paths = [args.top_netlist, args.top_spef, args.partition_netlist, args.partition_spef]
        try:
            if top_text is not None:
                paths[0:2] = [os.path.join(folder, "dpc_top.v"), os.path.join(folder, "dpc_top.spef")]
                write(paths[0], top_text)
                edit_spef(args.top_spef, paths[1], **top_changes)
            if site_text is not None:
                paths[2:4] = [os.path.join(folder, "dpc_site.v"), os.path.join(folder, "dpc_site.spef")]
                write(paths[2], site_text)
                edit_spef(args.partition_spef, paths[3], **site_changes)
        except Exception as error:
            sys.exit("TRUNK DEMO FAIL: %s: %s" % (title, error))
        runs.append(tuple([title] + paths + [args.sram_leaves]))

    def report(number, run):
        folder = os.path.join(args.work, "case%d" % (number - 1) if number else "unchanged")
        os.makedirs(folder, exist_ok=True)
        rpt = os.path.join(folder, "trunk_%s_%s.rpt" % (args.mode, args.corner))
        environment = dict(os.environ, FLAT_TOP_NETLIST=run[1], FLAT_TOP_SPEF=run[2], FLAT_PARTITION_NETLIST=run[3],
                           FLAT_PARTITION_SPEF=run[4], THREADS="1", FLAT_CORNER=args.corner, FLAT_MODE=args.mode,
                           TRUNK_REPORT=rpt, TRUNK_SRAM_LEAVES=run[5])
        with open(rpt.replace(".rpt", ".log"), "w") as log:
            subprocess.run(shlex.split(args.router) + [os.path.join(here, "trunk_report.tcl")], env=environment,
                           stdout=log, stderr=subprocess.STDOUT)
        text = read(rpt) if os.path.isfile(rpt) else ""
        return [line[5:] for line in text.splitlines() if line.startswith("FAIL ")], "result: " in text

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: report(*item), enumerate(runs)))

    # FINDINGS
    # Each finding must be missing on the unchanged netlists and present on its mutant.
    baseline, complete = results[0]
    print("unchanged netlists: %s" % ("; ".join(baseline) if baseline else "passed" if complete else "no report"))
    missed = 0 if complete else 1
    for (title, _, _, _, _, finding), (failures, complete) in zip(cases, results[1:]):
        found = [failure for failure in failures if finding in failure]
        caught = complete and found and not any(finding in failure for failure in baseline)
        missed += 0 if caught else 1
        print("%s %s: %s" % ("caught" if caught else "MISSED", title, found[0] if found else "no such finding"))
        others = [failure for failure in failures if finding not in failure]
        if others:
            print("    and %d other findings, such as %s" % (len(others), others[0]))
    # SUMMARY
    # The summary must refuse a report whose gate table is missing or holds a line that it cannot read.
    source = os.path.join(args.work, "unchanged", "trunk_%s_%s.rpt" % (args.mode, args.corner))
    lines = read(source).split("\n") if os.path.isfile(source) else []
    start = next((number for number, line in enumerate(lines) if line.startswith("class ")), None)
    summary_cases = 0
    if start is None:
        print("MISSED summary cases: the unchanged report has no gate table")
        missed += 1
    else:
        end = lines.index("", start)
        broken = {
            "report without a gate table": (lines[:start - 1] + lines[end + 1:], "no complete region and gate tables"),
            "gate row that cannot be read": (lines[:start + 1] + [lines[start + 1].replace(".", ",", 1)] + lines[start + 2:],
                                             "gate table line not understood"),
            "gate table without rows": (lines[:start + 1] + lines[end:], "no gate row in any report"),
        }
        sram_start = next((number for number, line in enumerate(lines) if line.startswith("SRAM clock pins against")), None)
        if sram_start is None:
            print("MISSED summary cases: the unchanged report has no SRAM table")
            missed += 1
        else:
            sram_end = lines.index("", sram_start)
            broken["report without an SRAM table"] = (lines[:sram_start] + lines[sram_end + 1:],
                                                      "no complete table of SRAM clock pins")
            broken["SRAM row that cannot be read"] = (lines[:sram_start + 2]
                                                      + [re.sub(r"(\d)\.(\d)", r"\1,\2", lines[sram_start + 2], count=1)]
                                                      + lines[sram_start + 3:], "SRAM table line not understood")
        split_start = next((number for number, line in enumerate(lines)
                            if line.startswith("Registers behind fine gates against")), None)
        if split_start is None:
            print("MISSED summary cases: the unchanged report has no table of fine-gated and plain registers")
            missed += 1
        else:
            split_end = lines.index("", split_start)
            broken["report without a fine-gated table"] = (lines[:split_start] + lines[split_end + 1:],
                                                           "no complete table of fine-gated and plain registers")
            broken["fine-gated row that cannot be read"] = (lines[:split_start + 2]
                                                            + [lines[split_start + 2].replace(" ", "  x ", 1)]
                                                            + lines[split_start + 3:], "fine-gated table line not understood")
        for title, (text, finding) in broken.items():
            path = os.path.join(args.work, "summary_%d.rpt" % summary_cases)
            write(path, "\n".join(text))
            result = subprocess.run(["tclsh", os.path.join(here, "trunk_summary.tcl"), path + ".summary", path],
                                    capture_output=True, text=True)
            found = [line for line in result.stdout.splitlines() if finding in line]
            caught = result.returncode != 0 and found
            missed += 0 if caught else 1
            summary_cases += 1
            print("%s %s: %s" % ("caught" if caught else "MISSED", title, found[0] if found else "no such finding"))
    total = len(cases) + summary_cases
    if missed:
        sys.exit("TRUNK DEMO FAIL: %d of %d cases not as expected" % (missed, total))
    print("TRUNK DEMO PASS: %d cases" % total)


if __name__ == "__main__":
    main()
