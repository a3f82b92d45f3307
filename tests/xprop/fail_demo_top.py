#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.join(here, "..", "..")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--site-netlist", required=True)
    parser.add_argument("--netlist", required=True, help="the top's netlist with its fine gates held closed")
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # FOUR-STATE RUN
    run = subprocess.run([os.path.join(root, "tools", "xprop_top.sh"), args.cells, args.site_netlist, args.netlist,
                          args.monitor], capture_output=True, text=True,
                         env=dict(os.environ, XPROP_OUT=os.path.abspath(args.work)))
    lines = (run.stdout + run.stderr).strip().splitlines()
    print("four-state run with the fine gates closed: %s" % (lines[-1] if lines else "no output"))
    for line in lines:
        if line.startswith("ERROR") or "unknown in" in line:
            print("    %s" % line.strip())
            break

    # FINE GATES
    check = subprocess.run([sys.executable, os.path.join(here, "fine_gates.py"), "check", "--list", args.list,
                            "--log", os.path.join(args.work, "sim.log"), "--design", args.design,
                            "--liberty"] + args.liberty, capture_output=True, text=True)
    output = check.stdout + check.stderr
    print(output.strip())
    # Every gate with reset flops behind it must be seen closed, and every one of those flops unknown.
    counts = re.search(r"^(\d+) flops with a synchronous reset behind (\d+) of the gates: (\d+) of those gates closed "
                       r"through the reset, (\d+) of the flops unknown", output, re.M)
    flops, gates, closed, unknown = (int(value) for value in counts.groups()) if counts else (0, 0, -1, -1)
    caught = (check.returncode != 0 and gates > 0 and closed == gates and unknown == flops
              and "never opened in the core reset" in output)
    if not caught:
        sys.exit("XPROP TOP FAIL DEMO FAIL: the fine gate check did not fail on every closed gate with reset flops")
    print("XPROP TOP FAIL DEMO PASS: every fine gate with reset flops behind it is seen closed, %s of the four-state "
          "run's own check" % ("with a failure" if run.returncode != 0 else "without a failure"))


if __name__ == "__main__":
    main()
