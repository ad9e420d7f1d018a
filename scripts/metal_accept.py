#!/usr/bin/env python3
"""Metal-only change acceptance on the sign-off's slack"""
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="folder of the slack run on the bin before the change")
parser.add_argument("--after", required=True, help="folder of the slack run on the changed bin")
parser.add_argument("--endpoints", required=True, help="registers whose next state the change rewired")
parser.add_argument("--labels", default="1.2,1.3")
parser.add_argument("--hold", type=float, default=0.010, help="least hold slack at FF in every mode, ns")
parser.add_argument("--setup-loss", type=float, default=0.003,
                    help="most setup slack lost at SS on paths that the change leaves, ns")
args = parser.parse_args()
labels = args.labels.split(",")

# Read the figures of both runs
# A run whose slack check has no verdict, or that lacks a figure, fails here.
figures = {}
failed = []
for label, folder in zip(labels, (args.before, args.after)):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"metal-accept: FAIL, cannot read {path}: {error}")
    status = report.get("checks", {}).get("slack", {}).get("status")
    print(f"metal-accept: slack check on {label}: {status}")
    if status != "pass":
        failed.append(f"the slack check on {label} is {status}")
    figures[label] = report.get("figures", {})
changed = {line.strip() for line in open(args.endpoints) if line.strip()}
if not changed:
    sys.exit(f"metal-accept: FAIL, no endpoints in {args.endpoints}")

# Read the listed setup paths of a run: (slack, endpoint)
def setup_paths(folder, mode):
    report = Path(folder) / "timing" / mode / "SS" / "setup.rpt"
    try:
        text = report.read_text()
    except OSError as error:
        sys.exit(f"metal-accept: FAIL, cannot read {report}: {error}")
    paths = []
    for block in text.split("Startpoint:")[1:]:
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not endpoint or not slack:
            sys.exit(f"metal-accept: FAIL, a path in {report} has no endpoint or slack")
        paths.append((float(slack.group(1)), endpoint.group(1)))
    if not paths:
        sys.exit(f"metal-accept: FAIL, no path in {report}")
    return sorted(paths)

# Print before and after
before, after = labels
print(f"{'mode':6} {'check':6} {'corner':6} {before + ' (ps)':>10} {after + ' (ps)':>10} {'change':>8}")
for mode in ("func", "shift"):
    for side, corner in (("setup", "SS"), ("hold", "FF"), ("setup", "FF"), ("hold", "SS")):
        key = f"{side}_slack_{mode}_{corner}_ns"
        values = [figures[label].get(key) for label in labels]
        if None in values:
            sys.exit(f"metal-accept: FAIL, {key} is missing from a report")
        print(f"{mode:6} {side:6} {corner:6} {values[0] * 1000:10.3f} {values[1] * 1000:10.3f} "
              f"{(values[1] - values[0]) * 1000:+8.3f}")
        if side == "hold" and corner == "FF" and values[1] < args.hold:
            failed.append(f"hold at FF in {mode} is {values[1] * 1000:.3f} ps, under {args.hold * 1000:.0f} ps")

# Setup at SS on paths that the change adds and on those that it leaves
# The reports list the worst paths only. The worst path to an endpoint that
# the change left is the first such path in the list; if none is listed,
# its slack is at least that of the last path listed.
for mode in ("func", "shift"):
    paths = setup_paths(args.after, mode)
    old = figures[before][f"setup_slack_{mode}_SS_ns"]
    new = [path for path in paths if path[1] in changed]
    kept = [path for path in paths if path[1] not in changed]
    if new:
        print(f"metal-accept: {mode} setup at SS on the rewired registers {new[0][0] * 1000:.1f} ps at {new[0][1]}")
    if kept:
        worst, endpoint = kept[0]
        print(f"metal-accept: {mode} setup at SS on other endpoints {worst * 1000:.1f} ps at {endpoint}, "
              f"{(worst - old) * 1000:+.1f} ps")
    else:
        worst = paths[-1][0]
        print(f"metal-accept: {mode} setup at SS on other endpoints at least {worst * 1000:.1f} ps (none listed)")
    if old - worst > args.setup_loss:
        failed.append(f"setup at SS in {mode} on endpoints that the change left lost {(old - worst) * 1000:.1f} ps")
    if paths[0][0] < 0:
        failed.append(f"setup at SS in {mode} fails at {paths[0][1]}")

if failed:
    for reason in failed:
        print(f"metal-accept: {reason}")
    sys.exit("metal-accept: FAIL, the change is not accepted")
print("metal-accept: PASS, hold at FF keeps the margin in both modes and setup at SS holds on the paths that the change left")
