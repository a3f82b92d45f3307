#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

text = open(args.netlist).read()
pattern = re.compile(r'(ICGx1_ASAP7_75t_L\s+\S+\s*\((?:\s*\.\w+\([^)]*\),)*?\s*)\.ENA\([^)]*\)')
closed, count = pattern.subn(r"\1.ENA(1'b0)", text)
if count == 0:
    sys.exit('close_gates: no fine clock gate found in ' + args.netlist)
open(args.out, 'w').write(closed)
print(f'close_gates: {count} fine clock gates held closed in {args.out}')
