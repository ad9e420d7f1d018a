#!/usr/bin/env python3
"""Frozen layout check against broken layouts"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

CLASSES = ("input", "outline", "pins", "macros", "taps", "power grid")
VERDICT = re.compile(r"frozen check: (" + "|".join(CLASSES) + r")\s+(PASS|FAIL)  ")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")
FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}


def shift(text, dx=0, dy=0):
    return POINT.sub(lambda m: f"( {int(m[1]) + dx} {int(m[2]) + dy} )", text)


def move_macro(line, owner, state):
    # Move the first RAM one site east
    if " fakeram_256x128 " in line:
        return shift(line, dx=54)


def flip_macro(line, owner, state):
    # Mirror the first RAM about its vertical axis
    found = re.search(r" fakeram_256x128 .*\) (\w+) ;$", line)
    if found:
        return line[:found.start(1)] + FLIPPED[found[1]] + line[found.end(1):]


def remove_macro(line, owner, state):
    # Drop the first register file and count one component less
    if line.startswith("COMPONENTS "):
        return re.sub(r"\d+", lambda m: str(int(m[0]) - 1), line, count=1)
    if " fakeregfile_128x64 " in line and not state:
        state["done"] = True
        return ""


def move_tap(line, owner, state):
    # Move the first tap cell one site east
    if " TAPCELL" in line:
        return shift(line, dx=54)


def move_pin_shape(line, owner, state):
    # Move the first shape of the first signal pin up by one database unit
    if owner not in ("VDD", "VSS") and line.lstrip().startswith("+ LAYER "):
        return shift(line, dy=1)


def remove_stripe(line, owner, state):
    # Drop one wire of a VDD stripe, not the first or last of the net
    if owner == "VDD" and re.match(r"\s+NEW \S+ \d+ \+ SHAPE STRIPE \( \S+ \S+ \) \( \S+ \S+ \)\s*$", line):
        return ""


def add_via(line, owner, state):
    # Repeat one VSS via a site to the east
    if owner == "VSS" and re.match(r"\s+NEW \S+ \d+ \+ SHAPE STRIPE \( \d+ \d+ \) \S+\s*$", line):
        return line + shift(line, dx=54)


def grow_die(line, owner, state):
    # Widen the die by one site
    found = re.match(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", line)
    if found:
        return line[:found.start(1)] + str(int(found[1]) + 54) + line[found.end(1):]


def move_row(line, owner, state):
    # Move the first row one site east
    if line.startswith("ROW "):
        fields = line.split()
        fields[3] = str(int(fields[3]) + 54)
        return " ".join(fields) + "\n"


def move_cell(line, owner, state):
    # Move the first logic cell one site east, which the ECO may do
    fields = line.split()
    if fields[:1] == ["-"] and not fields[2].startswith(("FILLER", "DECAP", "TAPCELL", "fake")):
        return shift(line, dx=54)


def reorder_pins(line, owner, state):
    # Write the pins in reverse order, which keeps the set
    if line.startswith("END PINS"):
        return "".join(reversed(state.pop("pins"))) + line
    pins = state.setdefault("pins", [])
    if line.startswith("    - "):
        pins.append(line)
    elif pins:
        pins[-1] += line
    else:
        return None
    return ""


def redefine_via(line, owner, state):
    # Take one cut off the first generated via
    found = re.search(r"\+ ROWCOL \d+ (\d+)", line)
    if found:
        return line[:found.start(1)] + str(int(found[1]) - 1) + line[found.end(1):]


# Name, class expected to fail (none for a change the ECO may make), section
# edited, edit, and lines it must change (none for any number)
FAULTS = [
    ("unchanged", None, None, None, 0),
    ("cell_moved", None, "COMPONENTS", move_cell, 1),
    ("pins_reordered", None, "PINS", reorder_pins, None),
    ("macro_moved", "macros", "COMPONENTS", move_macro, 1),
    ("macro_flipped", "macros", "COMPONENTS", flip_macro, 1),
    ("macro_removed", "macros", "COMPONENTS", remove_macro, 2),
    ("tap_moved", "taps", "COMPONENTS", move_tap, 1),
    ("pin_shape_moved", "pins", "PINS", move_pin_shape, 1),
    ("vdd_stripe_removed", "power grid", "SPECIALNETS", remove_stripe, 1),
    ("vss_via_added", "power grid", "SPECIALNETS", add_via, 1),
    ("via_redefined", "power grid", "VIAS", redefine_via, 1),
    ("die_grown", "outline", "", grow_die, 1),
    ("row_moved", "outline", "", move_row, 1),
    ("cut_short", "input", None, None, 0),
    ("layout_missing", "input", None, None, 0),
]


def plant(source, target, section_name, edit, expected):
    # Copy the DEF through the edit, which sees only its own section
    changed = 0
    section = ""
    owner = None
    state = {}
    with open(source, encoding="latin-1") as stream, open(target, "w", encoding="latin-1") as copy:
        for line in stream:
            fields = line.split() if not line[:1].isspace() else []
            if len(fields) == 3 and fields[1].isdigit() and fields[2] == ";":
                section = fields[0]
                owner = None
            elif line.startswith("    - "):
                owner = line.split(maxsplit=2)[1]
            if section == section_name and (changed == 0 or expected != 1):
                new = edit(line, owner, state)
                if new is not None and new != line:
                    changed += 1
                    line = new
            if fields[:1] == ["END"]:
                section = ""
            copy.write(line)
    return changed


def cut(source, target):
    # Keep the first half of the file, ending wherever the half falls
    remaining = os.path.getsize(source) // 2
    with open(source, "rb") as stream, open(target, "wb") as copy:
        while remaining:
            block = stream.read(min(remaining, 1 << 20))
            if not block:
                break
            copy.write(block)
            remaining -= len(block)


def run_fault(fault, options):
    name, target, section, edit, expected = fault
    path = os.path.join(options.out, f"{name}.def")
    log = os.path.join(options.out, f"{name}.log")
    started = time.monotonic()
    note = ""

    # Write the faulty copy
    if name == "layout_missing":
        path = os.path.join(options.out, "missing", "hjt_slice.def")
    elif name == "cut_short":
        cut(options.start, path)
        note = f"cut at {os.path.getsize(path):,} bytes, "
    elif edit is None:
        shutil.copyfile(options.start, path)
    else:
        changed = plant(options.start, path, section, edit, expected)
        if changed != expected and not (expected is None and changed):
            return name, False, f"the edit changed {changed} lines, not {expected or 'some'}", \
                time.monotonic() - started
        note = f"{changed} line{'s' if changed != 1 else ''} changed, "

    # Run the check on the copy
    command = [sys.executable, options.check, "--start", options.start, "--layout", path]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return name, False, f"the check ran out of {options.timeout} s", time.monotonic() - started
    verdicts = {}
    with open(log) as stream:
        for line in stream:
            found = VERDICT.match(line)
            if found:
                verdicts[found[1]] = found[2]

    # Compare with the expectation
    failing = sorted(key for key, value in verdicts.items() if value == "FAIL")
    missing = [key for key in CLASSES if key not in verdicts]
    if missing:
        return name, False, f"no verdict for {', '.join(missing)} (exit {done.returncode}), see {log}", \
            time.monotonic() - started
    if target is None:
        passed = done.returncode == 0 and not failing
        outcome = f"every class PASS, exit {done.returncode}" if passed else \
            f"FAIL in {', '.join(failing) or 'no class'}, exit {done.returncode}"
    else:
        # A missing or cut DEF may leave other classes uncompared, a single edit may not
        others = [key for key in failing if key != target]
        strict = name not in ("cut_short", "layout_missing")
        passed = done.returncode == 1 and target in failing and not (strict and others)
        outcome = f"{target} {verdicts[target]}, exit {done.returncode}"
        if others:
            outcome += f", also FAIL in {', '.join(others)}"
    if passed and os.path.exists(path) and name != "layout_missing":
        os.remove(path)
    return name, passed, note + outcome, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="start", required=True, help="routed DEF to break copies of")
    parser.add_argument("--check", default=os.path.join(os.path.dirname(__file__), "..", "..",
                                                        "scripts", "check_frozen.py"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()
    options.start = os.path.abspath(options.start)
    options.check = os.path.abspath(options.check)

    if not os.path.isfile(options.start):
        print(f"frozen faults: DEF {options.start} is missing")
        print(f"frozen faults: 0 passed, {len(FAULTS)} failed")
        return 1
    os.makedirs(options.out, exist_ok=True)
    print(f"frozen faults: {len(FAULTS)} plants in copies of {options.start}, {options.jobs} at a time")

    # Plant each fault and check it in a process of its own
    started = time.monotonic()
    targets = {fault[0]: fault[1] for fault in FAULTS}
    failures = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_fault, fault, options): fault[0] for fault in FAULTS}
        for future in concurrent.futures.as_completed(futures):
            try:
                name, passed, outcome, seconds = future.result()
            except Exception as error:
                name, passed, outcome, seconds = futures[future], False, f"the plant did not run ({error})", 0.0
            if not passed:
                failures.append(name)
            wanted = f"expected {targets[name]} FAIL" if targets[name] else "expected every class PASS"
            print(f"frozen faults: {name:<18} {'PASS' if passed else 'FAIL'}  {wanted}: {outcome}, "
                  f"{seconds:.1f} s")

    print(f"frozen faults: {len(FAULTS) - len(failures)} passed, {len(failures)} failed "
          f"in {time.monotonic() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
