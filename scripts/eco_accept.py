#!/usr/bin/env python3
"""Timing ECO acceptance on every end"""
import argparse
import heapq
import json
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "output_setup", "hold", "output_hold")
KINDS = {("max", "setup"): "setup", ("max", "output setup"): "output_setup",
         ("min", "hold"): "hold", ("min", "output hold"): "output_hold"}
TOLERANCE_NS = 0.0005

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="sign-off output folder of the bin before the ECO")
parser.add_argument("--after", required=True, help="sign-off output folder of the bin after the ECO")
parser.add_argument("--labels", default="1.3,1.4")
parser.add_argument("--hold", type=float, default=0.010, help="least hold slack after at FF and SS in every mode, ns")
parser.add_argument("--setup", type=float, default=0.0, help="least setup slack after at SS and FF in every mode, ns")
parser.add_argument("--out", help="per-end table, TSV")
args = parser.parse_args()
labels = args.labels.split(",")
if len(labels) != 2:
    parser.error("--labels takes two names, before and after")


def unreadable(message):
    print(f"eco-accept: FAIL, {message}", flush=True)
    sys.exit(2)


def ps(value):
    return f"{value * 1000:.3f}"


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# Read the verdict, figures and output items of a report
def read_report(folder, label):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        unreadable(f"cannot read {path}: {error}")
    checks = report.get("checks") if isinstance(report, dict) else None
    slack = checks.get("slack") if isinstance(checks, dict) else None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(slack, dict) or not isinstance(figures, dict):
        unreadable(f"{path} has no slack check or no figures")
    status = slack.get("status")
    print(f"eco-accept: slack check on {label}: {status}")

    # Take setup and hold worsts from the figures, output ends from the items
    # Each figure is the worst end of its kind, output ends included. The
    # output ends have items of their own, whose text begins with the slack
    # in ns.
    items = {item.get("name"): item.get("text", "") for item in slack.get("items", []) if isinstance(item, dict)}
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    unreadable(f"{path} has no figure {key}")
                worst[mode, corner, check] = float(figures[key])
                name = f"output_{check}/{mode}/{corner}"
                try:
                    worst[mode, corner, f"output_{check}"] = float(items[name].split()[0])
                except (KeyError, IndexError, ValueError):
                    unreadable(f"{path} has no slack item {name} with a value")
    return status, worst


# Read the slack of every end in one timing table
def read_ends(path):
    ends = {check: {} for check in CHECKS}
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if not line.startswith("slack\t"):
                    continue
                if not line.endswith("\n"):
                    unreadable(f"{path} is cut short in line {number}")
                fields = line[:-1].split("\t")
                check = KINDS.get(tuple(fields[1:3])) if len(fields) == 7 else None
                try:
                    value = float(fields[4]) if check else math.nan
                except ValueError:
                    value = math.nan
                end = fields[5] if check else ""
                if not math.isfinite(value) or not end:
                    unreadable(f"cannot parse line {number} of {path}: {line.strip()[:120]}")
                if end in ends[check]:
                    unreadable(f"{path} lists the {check} end {end} twice")
                ends[check][end] = value
    except OSError as error:
        unreadable(f"cannot read {path}: {error}")
    for check in CHECKS:
        if not ends[check]:
            unreadable(f"{path} has no {check} ends")
    return ends


# Read both runs
reports = {}
timing = {}
for label, folder in zip(labels, (args.before, args.after)):
    reports[label] = read_report(folder, label)
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / "timing" / mode / corner / "sta.tsv"
            print(f"eco-accept: reading {path}", flush=True)
            timing[label, mode, corner] = read_ends(path)
before, after = labels
failed = []
if reports[after][0] != "pass":
    failed.append(f"the slack check on {after} is {reports[after][0]}")

# Hold the worst end of each table to the figure in its report
# A table read wrongly, or from another run than the report, stops here. A
# setup or hold figure is held to the worst of the register and output ends
# together.
for label in labels:
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                ends = timing[label, mode, corner][check]
                worst = min(ends.values())
                if check in ("setup", "hold"):
                    worst = min(worst, min(timing[label, mode, corner][f"output_{check}"].values()))
                figure = reports[label][1][mode, corner, check]
                if abs(worst - figure) > TOLERANCE_NS:
                    failed.append(f"the worst {check} at {corner} in {mode} of {label} is {ps(worst)} ps in the "
                                  f"timing table but {ps(figure)} ps in the report")

# Compare every end before and after
print(f"eco-accept: bars after are setup {args.setup * 1000:g} ps and hold {args.hold * 1000:g} ps at SS and FF")
print(f"{'mode':6} {'check':13} {'corner':6} {'ends':>6} {before + ' (ps)':>12} {after + ' (ps)':>12} "
      f"{'under ' + before:>10} {'under ' + after:>10} {'better':>7} {'worse':>7}")
rows = []
losses = []
for mode in MODES:
    for check in CHECKS:
        for corner in CORNERS:
            old = timing[before, mode, corner][check]
            new = timing[after, mode, corner][check]
            bar = args.setup if check.endswith("setup") else args.hold
            missing = sorted(set(old) - set(new))
            added = sorted(set(new) - set(old))
            changes = {end: new[end] - old[end] for end in old if end in new}
            better = sum(1 for change in changes.values() if change > 0)
            worse = sum(1 for change in changes.values() if change < 0)
            under = [sum(1 for value in side.values() if value < bar) for side in (old, new)]
            worst_end = min(new, key=new.get)
            print(f"{mode:6} {check:13} {corner:6} {len(new):6} {ps(min(old.values())):>12} "
                  f"{ps(new[worst_end]):>12} {under[0]:10} {under[1]:10} {better:7} {worse:7}")

            # Collect the failures of this table
            name = check.replace("_", " ")
            if missing:
                failed.append(f"{counted(len(missing), name + ' end')} at {corner} in {mode} of {before} "
                              f"missing from {after} ({missing[0]} first)")
            if added:
                print(f"eco-accept: {counted(len(added), name + ' end')} at {corner} in {mode} new in {after} "
                      f"({added[0]} first)")
            if under[1]:
                failed.append(f"{name} at {corner} in {mode} is {ps(new[worst_end])} ps at {worst_end}, "
                              f"{counted(under[1], 'end')} under {bar * 1000:g} ps")

            # Keep the rows of the table and the losses
            for end in sorted(set(old) | set(new)):
                rows.append((mode, check, corner, end, old.get(end), new.get(end), changes.get(end)))
            losses += [(change, mode, check, corner, end) for end, change in changes.items() if change < 0]

# Print the ends that lost the most
if losses:
    print(f"eco-accept: the {counted(min(10, len(losses)), 'end')} that lost the most, of {len(losses)} that lost slack")
else:
    print("eco-accept: no end lost slack")
for change, mode, check, corner, end in heapq.nsmallest(10, losses):
    old = timing[before, mode, corner][check][end]
    print(f"  {mode:6} {check:13} {corner:3} {ps(old):>9} -> {ps(old + change):>9} ps "
          f"({change * 1000:+.3f})  {end}")

# Write the table, worst change first in each group
if args.out:
    def cell(value):
        return "" if value is None else f"{value:.6f}"
    rows.sort(key=lambda row: (MODES.index(row[0]), CHECKS.index(row[1]), CORNERS.index(row[2]),
                               math.inf if row[6] is None else row[6], row[3]))
    with open(args.out, "w") as table:
        table.write("mode\tcheck\tcorner\tend\tbefore\tafter\tchange\n")
        for mode, check, corner, end, old, new, change in rows:
            table.write(f"{mode}\t{check}\t{corner}\t{end}\t{cell(old)}\t{cell(new)}\t{cell(change)}\n")
    print(f"eco-accept: wrote {len(rows)} ends to {args.out}")

if failed:
    for reason in failed:
        print(f"eco-accept: {reason}")
    print(f"eco-accept: FAIL, {'; '.join(failed)}")
    sys.exit(1)
print(f"eco-accept: PASS, {after} keeps {args.setup * 1000:g} ps of setup and {args.hold * 1000:g} ps of hold at SS and FF "
      f"on every end of both modes, every end of {before} is there, and the tables agree with the reports")
