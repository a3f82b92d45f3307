#!/usr/bin/env python3
import argparse
import json
import os
import resource
import shlex
import shutil
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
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
MUTANTS_CPU_LIMIT_S = 10.0                 # the mutants check's CPU limit per run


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


def compile_bench(obj, out, root, jobs):
    run_logged(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{jobs}"] + COMPILE_OPTIONS,
               out / "compile.log", root)
    return obj / "bench"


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
    return compile_bench(obj, out, root, jobs)


# MUTATED BENCH
# The mutants folder's own build command (bench0/build.log.cmd) is repeated on this checkout: paths of
# the checkout that the sign-off ran in become this root, and paths of the folder become the folder as
# given, so the mutated netlist and its models are the sign-off's and the testbench files are ours.
def build_mutated(folder, root, out, jobs):
    recorded = (folder / "bench0" / "build.log.cmd").read_text().strip()
    if not recorded.startswith("cd ") or " && " not in recorded:
        fail(f"unexpected build command in {folder / 'bench0' / 'build.log.cmd'}")
    start, command_text = recorded[3:].split(" && ", 1)
    command = shlex.split(command_text)
    if not command or command[0] != "verilator" or "--Mdir" not in command:
        fail(f"no Verilator command with --Mdir in {folder / 'bench0' / 'build.log.cmd'}")
    old_folder = str(Path(command[command.index("--Mdir") + 1]).parent.parent)
    obj = out / "obj"
    command[command.index("--Mdir") + 1] = str(obj)

    def moved(token):
        for old, new in ((old_folder, str(folder)), (start, str(root))):
            if token.startswith(old + "/"):
                return new + token[len(old):]
            if token.startswith("-I" + old + "/") or token == "-I" + old:
                return "-I" + new + token[len(old) + 2:]
        return token

    command = [moved(token) for token in command]
    for token in command[1:]:
        if token.endswith((".sv", ".v")) and not Path(token).is_file():
            fail(f"missing source {token} of the mutated bench")
    out.mkdir(parents=True, exist_ok=True)
    run_logged(command, out / "build.log", root)
    return compile_bench(obj, out, root, jobs)


# Options that the mutants check puts before a run's plusargs, read from one of its run commands: the
# words between the bench program and the first word of a run's plusargs.
def mutant_run_options(folder, plusargs):
    commands = sorted((folder / "runs").glob("*.log.cmd"))
    if not commands:
        fail(f"no run commands in {folder / 'runs'}")
    tokens = shlex.split(commands[0].read_text().strip().split(" && ", 1)[-1])
    programs = [i for i, token in enumerate(tokens) if token.endswith(".sh") or token.endswith("/bench")]
    known = {token for entry in plusargs for token in entry.split()}
    ends = [i for i, token in enumerate(tokens) if token in known or token.startswith("+period_ns=")]
    if not programs or not ends or ends[0] < programs[0]:
        fail(f"cannot read the run options of {commands[0]}")
    return tokens[programs[0] + 1:ends[0]]


# RUNS

def run_bench(binary, arguments, log, root, cpu_limit=None, core=None):
    command = [str(binary)] + arguments

    def limits():
        resource.setrlimit(resource.RLIMIT_STACK, (STACK_BYTES, STACK_BYTES))
        if cpu_limit is not None:
            soft = int(cpu_limit)
            resource.setrlimit(resource.RLIMIT_CPU, (soft, soft + 5))
        if core is not None:
            os.sched_setaffinity(0, {core})

    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        process = subprocess.Popen(command, cwd=root, stdout=out, stderr=subprocess.STDOUT, preexec_fn=limits)
        _, status, usage = os.wait4(process.pid, 0)
    code = os.waitstatus_to_exitcode(status)
    seconds = usage.ru_utime + usage.ru_stime
    if not (seconds >= 0.0 and seconds < 1.0e6):
        fail(f"unusable CPU time {seconds!r} for {log}")
    # The first line is the command. The simulator's own closing lines (the $finish note and its report)
    # start with "- " and are skipped.
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()[1:]
             if line.strip() and not line.startswith("- ")]
    return code, seconds, lines[-1] if lines else ""


def plain_verdict(code, last):
    return "pass" if code == 0 and last == "BENCH PASS" else "FAIL"


# A run stopped by the CPU limit is "hung", as the mutants check calls it; any other ending without
# BENCH PASS catches the mutant.
def mutant_verdict(code, seconds, last, cpu_limit):
    if code == -signal.SIGXCPU or code == 128 + signal.SIGXCPU or (cpu_limit and seconds >= cpu_limit):
        return "hung"
    return "pass" if code == 0 and last == "BENCH PASS" else "caught"


def run_all(jobs, cores):
    if not cores:
        return [job() for job in jobs]
    free = list(cores)
    results = [None] * len(jobs)

    def one(index):
        core = free.pop()
        try:
            results[index] = jobs[index](core)
        finally:
            free.append(core)

    with ThreadPoolExecutor(max_workers=len(cores)) as pool:
        list(pool.map(one, range(len(jobs))))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description, such as design.json")
    parser.add_argument("--out", required=True, help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--bench", help="a bench already built, in place of a new build")
    parser.add_argument("--mutants", help="a mutants folder of the sign-off for this level")
    parser.add_argument("--mutant", type=int, nargs="+", default=[], help="mutant numbers to select")
    parser.add_argument("--mutated-bench", help="a mutated bench already built from that folder")
    parser.add_argument("--cpu-limit", type=float, default=60.0,
                        help="CPU seconds after which a mutated run is stopped (the check stops at 10)")
    parser.add_argument("--cores", help="comma-separated cores; runs then go side by side, one on each")
    parser.add_argument("--only", action="append", default=[], help="runs whose plusargs contain this text")
    parser.add_argument("--table", help="file for the table")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    design = json.loads((root / arguments.design).read_text())
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if arguments.mutant and not arguments.mutants:
        fail("--mutant needs --mutants")
    period = design["clocks"][0]["period_ns"]
    plusargs = [entry for entry in design["bench"]["plusargs"]
                if not arguments.only or any(text in entry for text in arguments.only)]
    if not plusargs:
        fail("no run selected")
    cores = [int(core) for core in arguments.cores.split(",")] if arguments.cores else []

    binary = Path(arguments.bench).resolve() if arguments.bench else build(design, root, out, arguments.jobs)
    if not binary.is_file():
        fail(f"no bench at {binary}")

    # MUTATED BENCH
    mutated = None
    lead = []
    if arguments.mutants:
        folder = Path(arguments.mutants).resolve()
        if not (folder / "bench0" / "build.log.cmd").is_file():
            fail(f"{folder} is not a mutants folder")
        if arguments.mutated_bench:
            mutated = Path(arguments.mutated_bench).resolve()
        else:
            mutated = build_mutated(folder, root, out / "mutated", arguments.jobs)
        if not mutated.is_file():
            fail(f"no mutated bench at {mutated}")
        lead = mutant_run_options(folder, design["bench"]["plusargs"])

    # RUNS, EACH ALONE ON ITS CORE
    logs = out / "runs"
    logs.mkdir(exist_ok=True)
    columns = ["plain"] + (["none"] + [str(number) for number in arguments.mutant] if mutated else [])
    jobs = []
    keys = []
    for index, entry in enumerate(plusargs):
        run_arguments = entry.split() + [f"+period_ns={period}"]
        for column in columns:
            if column == "plain":
                command = ["+verilator+seed+1"] + run_arguments
                program = binary
                limit = None
            else:
                command = lead + run_arguments + ([] if column == "none" else [f"+signoff_mutant={column}"])
                program = mutated
                limit = arguments.cpu_limit
            log = logs / f"run{index}.{column}.log"
            keys.append((index, column))
            jobs.append(lambda core=None, p=program, c=command, g=log, m=limit: run_bench(p, c, g, root, m, core))
    results = dict(zip(keys, run_all(jobs, cores)))

    # TABLE
    failed = []
    lines = []
    width = max(len(entry) for entry in plusargs)
    header = f"{'run':<{width}}  {'cpu_s':>7}"
    if mutated:
        header += f"  {'none':>7}" + "".join(f"  {'m' + str(n):>9}" for n in arguments.mutant) + f"  {'worst':>7}"
    lines.append(header + "  result")
    worst_all = 0.0
    caught = {number: [] for number in arguments.mutant}
    for index, entry in enumerate(plusargs):
        code, seconds, last = results[(index, "plain")]
        verdict = plain_verdict(code, last)
        if verdict == "FAIL":
            failed.append(f"{entry}: exit {code}, last line '{last}', see {logs / f'run{index}.plain.log'}")
        row = f"{entry:<{width}}  {seconds:7.2f}"
        if mutated:
            code, none_seconds, last = results[(index, "none")]
            if plain_verdict(code, last) == "FAIL":
                verdict = "FAIL"
                failed.append(f"{entry} on the mutated bench with no mutant: exit {code}, last line '{last}'")
            row += f"  {none_seconds:7.2f}"
            worst = 0.0
            for number in arguments.mutant:
                code, mutant_seconds, last = results[(index, str(number))]
                state = mutant_verdict(code, mutant_seconds, last, arguments.cpu_limit)
                if mutant_seconds >= MUTANTS_CPU_LIMIT_S and state != "hung":
                    state = "over"
                if state in ("caught", "hung"):
                    caught[number].append(entry.split()[0].lstrip("+"))
                row += f"  {mutant_seconds:7.2f} {'.CHO'[['pass', 'caught', 'hung', 'over'].index(state)]}"
                worst = max(worst, mutant_seconds)
            worst_all = max(worst_all, worst)
            row += f"  {worst:7.2f}"
        lines.append(f"{row}  {verdict}")
    lines.append(f"total plain {sum(results[(i, 'plain')][1] for i in range(len(plusargs))):.2f} s, "
                 f"{len(plusargs) - len(failed)} of {len(plusargs)} runs passed")
    if mutated:
        lines.append(f"worst run with a mutant {worst_all:.2f} s against the check's limit of "
                     f"{MUTANTS_CPU_LIMIT_S:.0f} s; C caught, H stopped at the CPU limit of "
                     f"{arguments.cpu_limit:.0f} s, O over the check's limit, . passed")
        for number in arguments.mutant:
            lines.append(f"mutant {number}: " + (", ".join(caught[number]) if caught[number] else "not caught"))
    text = "\n".join(lines)
    print(text)
    if arguments.table:
        Path(arguments.table).write_text(text + "\n")
    for message in failed:
        print(f"cpu_times: {message}", file=sys.stderr)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
