#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--gates', help='file with the instances to close, one a line; every ICGx1_ASAP7_75t_L without it')
parser.add_argument('--out', required=True)
args = parser.parse_args()

text = open(args.netlist).read()
if args.gates:
    names = [line.strip() for line in open(args.gates) if line.strip()]
    if not names:
        sys.exit('close_gates: no gate listed in ' + args.gates)
    closed = text
    for name in names:
        instance = re.escape('\\' + name + ' ') if not re.match(r'^[A-Za-z_]\w*$', name) else re.escape(name) + r'\s'
        pattern = re.compile(r'(ICG\w+\s+' + instance + r'\s*\((?:\s*\.\w+\([^)]*\),)*?\s*)\.ENA\([^)]*\)')
        closed, found = pattern.subn(r"\1.ENA(1'b0)", closed)
        if found != 1:
            sys.exit('close_gates: %d clock gates named %s in %s' % (found, name, args.netlist))
    count = len(names)
else:
    pattern = re.compile(r'(ICGx1_ASAP7_75t_L\s+\S+\s*\((?:\s*\.\w+\([^)]*\),)*?\s*)\.ENA\([^)]*\)')
    closed, count = pattern.subn(r"\1.ENA(1'b0)", text)
    if count == 0:
        sys.exit('close_gates: no fine clock gate found in ' + args.netlist)
open(args.out, 'w').write(closed)
print(f'close_gates: {count} fine clock gates held closed in {args.out}')
