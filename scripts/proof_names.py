#!/usr/bin/env python3
"""Proof copy of a netlist with spare and renamed flip-flops named as synthesis names their registers"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--names", required=True, help="lines of SPARE RTL_REGISTER")
parser.add_argument("--synth", required=True, help="synthesized netlist of the same revision")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

synth = open(args.synth).read()
text = open(args.netlist).read()
pairs = [line.split() for line in open(args.names) if line.strip() and not line.startswith("#")]
if not pairs:
    sys.exit(f"proof-names: FAIL, no names in {args.names}")

# Rename each spare's instance line
for spare, register in pairs:
    found = re.findall(r"\\(" + re.escape(register) + r"\$\S*)\s", synth)
    if len(set(found)) != 1:
        sys.exit(f"proof-names: FAIL, {len(set(found))} registers named {register} in {args.synth}")
    pattern = re.compile(r"^( \w+) \\?" + re.escape(spare) + r"\s+\(", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)} \\{found[0]}  (", text)
    if count != 1:
        sys.exit(f"proof-names: FAIL, {count} cells named {spare} in {args.netlist}")
    print(f"proof-names: {spare} stands for {register} as {found[0]}")

open(args.out, "w").write(text)
