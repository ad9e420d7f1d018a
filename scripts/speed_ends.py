#!/usr/bin/env python3
"""Ends near the aims in a sign-off timing run, and its period"""
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("timing", help="folder of the sign-off's slack run")
parser.add_argument("--period-ps", type=float, required=True, help="clk period that the rounds time at")
parser.add_argument("--setup-below", type=float, default=0.060, help="list setup ends under this slack, ns")
parser.add_argument("--hold-below", type=float, default=0.030, help="list hold ends under this slack, ns")
parser.add_argument("--endpoints", help="registers whose D ends are listed whatever their slack")
parser.add_argument("--setup-out", required=True)
parser.add_argument("--hold-out", required=True)
args = parser.parse_args()
folder = Path(args.timing)

# Stop where the sign-off timed another period
try:
    figures = json.loads((folder / "report.json").read_text())["figures"]
    period = float(figures["period_ns"])
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"speed-ends: FAIL, no period_ns in {folder / 'report.json'}: {error}")
if abs(period * 1000 - args.period_ps) > 0.01:
    sys.exit(f"speed-ends: FAIL, the sign-off timed a period of {period * 1000:g} ps, the rounds {args.period_ps:g} ps")
print(f"speed-ends: the sign-off timed clk at {period * 1000:g} ps, as the rounds do")

# Worst slack of each end over both modes and the three corners
worst = {"max": {}, "min": {}}
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        path = folder / "timing" / mode / corner / "sta.tsv"
        count = 0
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            sys.exit(f"speed-ends: FAIL, cannot read {path}: {error}")
        for line in lines:
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            try:
                side, slack, end = fields[1], float(fields[4]), fields[5]
            except (IndexError, ValueError):
                sys.exit(f"speed-ends: FAIL, unread line in {path}: {line[:120]}")
            if side not in worst:
                sys.exit(f"speed-ends: FAIL, unknown side {side} in {path}")
            if end not in worst[side] or slack < worst[side][end]:
                worst[side][end] = slack
            count += 1
        if count == 0:
            sys.exit(f"speed-ends: FAIL, no ends in {path}")

# Write the ends near each aim
wanted = set()
if args.endpoints:
    wanted = {line.strip() + "/D" for line in open(args.endpoints) if line.strip()}
    missing = wanted - set(worst["max"])
    if missing:
        sys.exit(f"speed-ends: FAIL, no setup slack for {sorted(missing)}")
for side, bound, out in (("max", args.setup_below, args.setup_out), ("min", args.hold_below, args.hold_out)):
    ends = sorted((slack, end) for end, slack in worst[side].items() if slack < bound or end in wanted)
    with open(out, "w") as handle:
        for slack, end in ends:
            handle.write(f"{end} {slack:.6f}\n")
    worst_text = f", worst {ends[0][0] * 1000:.1f} ps at {ends[0][1]}" if ends else ""
    print(f"speed-ends: {len(ends)} {'setup' if side == 'max' else 'hold'} ends listed in {out}{worst_text}")
