#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cpu_times  # noqa: E402

RUN = "+test=readout_overlap"
MESSAGE = "readout of the correlator falls due while the previous readout still runs"


def fail(message):
    print(f"readout_fail_demo: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--bench", help="a partition bench already built, in place of a new build")
    parser.add_argument("--design", default="designs/dpc_site.json", help="the partition's design description")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    design = json.loads((root / arguments.design).read_text())
    if RUN in design["bench"]["plusargs"]:
        fail(f"{RUN} is expected to fail and must stay out of the bench's plusargs")
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = Path(arguments.bench).resolve() if arguments.bench else cpu_times.build(design, root, out,
                                                                                       arguments.jobs)
    if not binary.is_file():
        fail(f"no bench at {binary}")

    period = design["clocks"][0]["period_ns"]
    log = out / "readout_overlap.log"
    code, _, last = cpu_times.run_bench(binary, ["+verilator+seed+1", RUN, f"+period_ns={period}"], log, root)
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    spaced = re.search(r"(\d+) errors with readouts due 15 cycles apart", text)
    close = re.search(r"(\d+) errors with the next readout due 14 cycles later", text)

    # VERDICT
    if spaced is None or close is None:
        fail(f"the demonstration did not run to its end, see {log}")
    if int(spaced.group(1)) != 0:
        fail(f"readouts due 15 cycles apart failed the check, see {log}")
    if int(close.group(1)) != 1 or len(errors) != 1 or MESSAGE not in errors[0]:
        fail(f"expected exactly one readout check error for readouts 14 cycles apart, found {len(errors)}, see {log}")
    if code == 0 and last == "BENCH PASS":
        fail(f"the run passed, see {log}")
    print(f"READOUT CHECK FAIL DEMO PASS: {errors[0]}")


if __name__ == "__main__":
    main()
