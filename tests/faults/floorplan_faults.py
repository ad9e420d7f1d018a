#!/usr/bin/env python3
"""Floorplan check against broken layouts"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def turn_macro(text):
    # Unmirror the west macro of bank 0, so that its pins face away from the channel
    pattern = r"(- u_bank\\\[0\\\]\S*\.u_macro fakeram_256x128 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) FN ;"
    return re.subn(pattern, r"\1 N ;", text)


def move_pin_west(text):
    # Move match_valid from the south edge to the middle of the west edge
    die = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( \d+ (\d+) \) ;", text)
    if not die:
        return text, 0
    pattern = r"(- match_valid \+ NET match_valid [^;]*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \) \w+ ;)"
    return re.subn(pattern, rf"\g<1>42 {int(die.group(1)) // 2}\2", text)


def swap_south_pins(text):
    # Swap the places of build_valid and build_ready on the south edge
    places = {}
    for port in ("build_valid", "build_ready"):
        found = re.search(rf"- {port} \+ NET {port} [^;]*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))", text)
        if not found:
            return text, 0
        places[port] = found
    first, second = places["build_valid"], places["build_ready"]
    if first.start(1) > second.start(1):
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    return text, 1


def mix_chain(text):
    # Clock one flip-flop of the axil_clk chain from clk
    nets = text.index("\nNETS ")
    axil = re.compile(r"(\n    - axil_clk \( PIN axil_clk \)[^;]*?) \( (u_axil_regs\.\S+) CLK \)")
    found = axil.search(text, nets)
    if not found:
        return text, 0
    flop = found.group(2)
    text = text[:found.start()] + found.group(1) + text[found.end():]
    return re.subn(r"(\n    - clk \( PIN clk \))", lambda match: f"{match.group(1)} ( {flop} CLK )", text, count=1)


def route_on_m8(text):
    # Give one signal net a wire on M8, above the top routing layer
    pattern = r"(\n    - _0001_ \([^;]*?\+ USE SIGNAL) ;"
    return re.subn(pattern, r"\1\n      + ROUTED M8 ( 100000 100000 ) ( 110000 * ) ;", text, count=1)


def grow_die(text):
    # Widen the die by one site, as a floorplan derived from a new netlist would
    pattern = r"DIEAREA \( (-?\d+) (-?\d+) \) \( (\d+) (\d+) \) ;"
    return re.subn(pattern, lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {int(m.group(3)) + 54} {m.group(4)} ) ;", text)


FAULTS = [
    ("die_grown", grow_die, "outline"),
    ("macro_turned", turn_macro, "bank pairs"),
    ("pin_on_west", move_pin_west, "pin edges"),
    ("south_swapped", swap_south_pins, "south order"),
    ("chain_mixed", mix_chain, "chain domains"),
    ("wire_on_m8", route_on_m8, "signal layers"),
]


def run_check(check, placed_def, log):
    environment = dict(os.environ, PLACED_DEF=placed_def)
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", check],
                              stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=900)
    verdicts = {}
    with open(log) as stream:
        for line in stream:
            found = re.match(r"floorplan check: (.+?)\s+(PASS|FAIL) ", line)
            if found:
                verdicts[found.group(1)] = found.group(2)
    return done.returncode, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    # Read the good layout
    if not os.path.isfile(options.placed_def):
        print(f"faults: placed DEF {options.placed_def} is missing")
        print("faults: 0 passed, 1 failed")
        return 1
    os.makedirs(options.out, exist_ok=True)
    with open(options.placed_def) as stream:
        good = stream.read()

    # Write one broken copy for each fault
    runs = [("original", options.placed_def, None)]
    failures = []
    for name, edit, target in FAULTS:
        text, count = edit(good)
        if count != 1:
            print(f"faults: {name}: the edit matched {count} places, not one")
            failures.append(name)
            continue
        path = os.path.join(options.out, f"{name}.def")
        with open(path, "w") as stream:
            stream.write(text)
        print(f"faults: {name}: wrote {path}")
        runs.append((name, path, target))

    # Run the check on every copy
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        started = time.monotonic()
        futures = {pool.submit(run_check, options.check, path, os.path.join(options.out, f"{name}.log")): name
                   for name, path, _ in runs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except (OSError, subprocess.SubprocessError) as error:
                results[name] = (None, {})
                print(f"faults: {name}: the check did not run ({error})")
            else:
                print(f"faults: {name}: check exited {results[name][0]} after {time.monotonic() - started:.0f} s")

    # Expect each targeted check to pass on the original and fail on its copy
    baseline = results.get("original", (None, {}))[1]
    passed = 0
    for name, _, target in runs[1:]:
        code, verdicts = results.get(name, (None, {}))
        before = baseline.get(target, "missing")
        after = verdicts.get(target, "missing")
        if before == "PASS" and after == "FAIL" and code not in (0, None):
            passed += 1
            print(f"faults: {name}: PASS ('{target}' {before} on the original, {after} here, exit {code})")
        else:
            failures.append(name)
            print(f"faults: {name}: FAIL ('{target}' {before} on the original, {after} here, exit {code})")
    print(f"faults: {passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
