#!/usr/bin/env python3
import argparse
import json
import os
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Build options of the sign-off's bench check
VERILATOR_OPTIONS = [
    "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
    "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]
COMPILE_OPTIONS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
CELL_MODELS = ["tb/cells/icg_model.sv"]
STACK_BYTES = 1_000_000_000


def fail(message):
    print(f"cpu_times: {message}", file=sys.stderr)
    sys.exit(1)


def run_logged(command, log, cwd):
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def build(design, root, out, jobs):
    bench = design["bench"]
    includes = [f"-I{root / d}" for d in design.get("inc", []) + bench.get("inc", [])]
    files = [str(root / f) for f in CELL_MODELS + design["files"] + bench["files"]]
    for name in files:
        if not Path(name).is_file():
            fail(f"missing source {name}")
    obj = out / "obj"
    command = ["verilator", "--timescale", bench.get("timescale", "1ns/1ps")] + VERILATOR_OPTIONS + [
        "--Mdir", str(obj), "--top-module", bench["top"]] + includes + [f"-I{root}"] + files
    run_logged(command, out / "build.log", root)
    run_logged(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{jobs}"] + COMPILE_OPTIONS,
               out / "compile.log", root)
    return obj / "bench"


def limit_stack():
    resource.setrlimit(resource.RLIMIT_STACK, (STACK_BYTES, STACK_BYTES))


# One run: user and system CPU seconds of the bench process, and the bench's last line. The
# simulator's own closing lines (the $finish note and its report) start with "- " and are skipped.
def run_bench(binary, arguments, log, root):
    command = [str(binary), "+verilator+seed+1"] + arguments
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=root, stdout=out, stderr=subprocess.STDOUT,
                                   preexec_fn=limit_stack)
        _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = usage.ru_utime + usage.ru_stime
    if not (seconds >= 0.0 and seconds < 1.0e6):
        fail(f"unusable CPU time {seconds!r} for {log}")
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    return process.returncode, seconds, lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description, such as design.json")
    parser.add_argument("--out", required=True, help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--bench", help="a bench already built, in place of a new build")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    design = json.loads((root / arguments.design).read_text())
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    period = design["clocks"][0]["period_ns"]

    binary = Path(arguments.bench).resolve() if arguments.bench else build(design, root, out, arguments.jobs)
    if not binary.is_file():
        fail(f"no bench at {binary}")

    # RUNS, ONE AT A TIME
    rows = []
    failed = 0
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        log = out / f"run{index}.log"
        start = time.monotonic()
        code, seconds, last = run_bench(binary, plusargs.split() + [f"+period_ns={period}"], log, root)
        verdict = "pass" if code == 0 and last == "BENCH PASS" else "FAIL"
        if verdict == "FAIL":
            failed += 1
            print(f"cpu_times: {plusargs}: exit {code}, last line '{last}', see {log}", file=sys.stderr)
        rows.append((plusargs, seconds, time.monotonic() - start, verdict))

    width = max(len(row[0]) for row in rows)
    print(f"{'run':<{width}}  {'cpu_s':>8}  {'wall_s':>8}  result")
    for plusargs, seconds, wall, verdict in rows:
        print(f"{plusargs:<{width}}  {seconds:8.2f}  {wall:8.2f}  {verdict}")
    print(f"{'total':<{width}}  {sum(row[1] for row in rows):8.2f}  {sum(row[2] for row in rows):8.2f}  "
          f"{len(rows) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
