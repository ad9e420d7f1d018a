#!/usr/bin/env python3
"""Spare ECO acceptance on the sign-off's slack figures"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="report.json of the slack run on the 1.1 bin")
parser.add_argument("--after", required=True, help="report.json of the slack run on the 1.2 bin")
parser.add_argument("--hold", type=float, default=0.010, help="least hold slack at FF in every mode, ns")
parser.add_argument("--setup-loss", type=float, default=0.003, help="most setup slack lost at SS, ns")
args = parser.parse_args()

# Read the figures of both runs
# A run whose slack check has no verdict, or that lacks a figure, fails here.
figures = {}
failed = []
for label, path in (("before", args.before), ("after", args.after)):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"spare-accept: FAIL, cannot read {path}: {error}")
    status = report.get("checks", {}).get("slack", {}).get("status")
    print(f"spare-accept: slack check {label}: {status}")
    if status != "pass":
        failed.append(f"the slack check {label} is {status}")
    figures[label] = report.get("figures", {})

rows = []
for mode in ("func", "shift"):
    for side, corner in (("setup", "SS"), ("hold", "FF"), ("hold", "SS")):
        key = f"{side}_slack_{mode}_{corner}_ns"
        values = [figures[label].get(key) for label in ("before", "after")]
        if None in values:
            sys.exit(f"spare-accept: FAIL, {key} is missing from a report")
        rows.append((mode, side, corner, *values))

# Print before and after
print(f"{'mode':6} {'check':6} {'corner':6} {'1.1 (ps)':>10} {'1.2 (ps)':>10} {'change':>8}")
for mode, side, corner, before, after in rows:
    print(f"{mode:6} {side:6} {corner:6} {before * 1000:10.3f} {after * 1000:10.3f} {(after - before) * 1000:+8.3f}")
    if side == "hold" and corner == "FF" and after < args.hold:
        failed.append(f"hold at FF in {mode} is {after * 1000:.3f} ps, under {args.hold * 1000:.0f} ps")
    if side == "setup" and before - after > args.setup_loss:
        failed.append(f"setup at SS in {mode} lost {(before - after) * 1000:.3f} ps, over {args.setup_loss * 1000:.0f} ps")

if failed:
    for reason in failed:
        print(f"spare-accept: {reason}")
    sys.exit("spare-accept: FAIL, the insertion is not accepted")
print("spare-accept: PASS, hold at FF keeps the margin in both modes and setup at SS holds")
