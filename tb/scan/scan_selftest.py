#!/usr/bin/env python3
"""Scan shift check against broken netlists"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROW = re.compile(r"^scan-shift: +(\d+) (\S+) +(\d+) (whole|fault) +(\d+) +(\d+) +(\d+) +(\d+) +(\d+) (PASS|FAIL)")
LOOP_SIZE = 10


def instance_span(text, name):
    # Find the statement of one instance by its name, escaped or plain
    found = re.search(r"[ \t]\\?" + re.escape(name) + r"\s*\(", text)
    if not found:
        raise LookupError(f"instance {name} not found")
    return found.start(), text.index(";", found.end()) + 1


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(rf"\.{pin}\(([^)]*)\)", text[start:end])
    if not found:
        raise LookupError(f"no pin {pin} on {name}")
    return found.group(1)


def connect(text, name, pin, net):
    pin_net(text, name, pin)
    start, end = instance_span(text, name)
    statement = re.sub(rf"\.{pin}\([^)]*\)", lambda match: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def swap_scan_inputs(text, first, second):
    first_net = pin_net(text, first, "SI")
    second_net = pin_net(text, second, "SI")
    text = connect(text, first, "SI", second_net)
    return connect(text, second, "SI", first_net)


def run_check(command, case_folder, settings):
    arguments = shlex.split(command) + ["scan-shift"] + [f"{key}={value}" for key, value in settings.items()]
    with open(os.path.join(case_folder, "make.log"), "w") as stream:
        done = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
        stream.write(done.stdout)
    rows = {}
    for line in done.stdout.splitlines():
        found = ROW.match(line)
        if found:
            rows[int(found.group(1))] = {
                "clock": found.group(2), "traced": int(found.group(3)), "trace": found.group(4),
                "measured": int(found.group(5)), "errors": int(found.group(8)), "unknown": int(found.group(9)),
                "result": found.group(10)}
    return done.returncode, done.stdout, rows


def others_pass(rows, chains, broken):
    failing = [chain for chain in range(chains) if chain not in broken and rows.get(chain, {}).get("result") != "PASS"]
    return [f"chains {failing} failed too"] if failing else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--make", default="make --no-print-directory")
    arguments = parser.parse_args()

    started = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    results = []

    def report(case, problems, seconds):
        verdict = "caught" if not problems else "MISSED"
        if case == "control":
            verdict = "passes" if not problems else "FAILS"
        print(f"scan selftest: {case:15s} {verdict} in {seconds:.0f} s" + (f": {'; '.join(problems)}" if problems else ""),
              flush=True)
        results.append((case, not problems))

    # Run the unbroken netlist first, which must pass
    print(f"scan selftest: control run on {arguments.netlist}", flush=True)
    case_start = time.time()
    control = os.path.join(out, "control")
    os.makedirs(control, exist_ok=True)
    status, output, rows = run_check(arguments.make, control, {
        "SCAN_NETLIST": os.path.abspath(arguments.netlist), "SCAN_RUN": os.path.join(control, "run"),
        "SCAN_DOC": os.path.abspath(arguments.interface)})
    problems = []
    if status != 0 or not rows or any(row["result"] != "PASS" for row in rows.values()):
        problems.append("the unbroken netlist does not pass, see " + os.path.join(control, "make.log"))
    report("control", problems, time.time() - case_start)
    if problems:
        print("scan selftest: FAIL, no fault can be judged without a passing control run")
        return 1

    # Read the chain order that the control run traced
    order = {}
    with open(os.path.join(control, "run", "order.txt")) as stream:
        for line in stream:
            chain, position, name = line.split()
            order.setdefault(int(chain), []).append(name)
    chains = len(order)
    lengths = {chain: len(names) for chain, names in order.items()}
    with open(arguments.netlist) as stream:
        netlist_text = stream.read()

    last = chains - 1
    crossed = (3 % chains, 7 % chains)
    looped = 20 % chains
    wrong = (chains - 2) % chains

    def crossed_netlist(text):
        first = order[crossed[0]][lengths[crossed[0]] * 2 // 5]
        second = order[crossed[1]][lengths[crossed[1]] * 3 // 5]
        return swap_scan_inputs(text, first, second)

    def open_netlist(text):
        return connect(text, order[last][lengths[last] // 2], "SI", "")

    def mixed_netlist(text):
        return connect(text, order[last][lengths[last] // 2], "CLK", "clk")

    def looped_netlist(text):
        position = lengths[looped] // 3
        return swap_scan_inputs(text, order[looped][position], order[looped][position + LOOP_SIZE])

    # Judge each fault by the lines that must name it
    def judge_crossed(status, output, rows):
        problems = [] if status else ["the run passed"]
        for chain, other in (crossed, crossed[::-1]):
            row = rows.get(chain, {})
            if row.get("result") != "FAIL" or row.get("errors", 0) == 0:
                problems.append(f"the bench does not fail chain {chain} on its pattern")
            if f"chain {chain} starts at scan_in[{other}]" not in output:
                problems.append(f"the trace does not find chain {chain} starting at scan_in[{other}]")
        return problems + others_pass(rows, chains, crossed)

    def judge_open(status, output, rows):
        problems = [] if status else ["the run passed"]
        row = rows.get(last, {})
        if row.get("result") != "FAIL" or row.get("unknown", 0) == 0:
            problems.append(f"the bench does not find unknowns on chain {last}")
        if f"chain {last} open input on" not in output:
            problems.append(f"the trace does not find the open input on chain {last}")
        return problems + others_pass(rows, chains, (last,))

    def judge_mixed(status, output, rows):
        problems = [] if status else ["the run passed"]
        if rows.get(last, {}).get("result") != "FAIL" or rows.get(last, {}).get("measured") == lengths[last]:
            problems.append(f"the bench does not fail chain {last} on its length")
        if f"chain {last} clocked by axil_clk, clk" not in output:
            problems.append(f"the trace does not find chain {last} on both clocks")
        return problems + others_pass(rows, chains, (last,))

    def judge_looped(status, output, rows):
        problems = [] if status else ["the run passed"]
        if f"{LOOP_SIZE} flip-flops on no chain" not in output:
            problems.append(f"the trace does not report {LOOP_SIZE} flip-flops on no chain")
        if rows.get(looped, {}).get("measured") != lengths[looped] - LOOP_SIZE:
            problems.append(f"the bench does not measure chain {looped} {LOOP_SIZE} shorter")
        return problems

    def judge_wrong(status, output, rows):
        problems = [] if status else ["the run passed"]
        row = rows.get(wrong, {})
        if row.get("result") != "FAIL" or row.get("measured") != lengths[wrong] or row.get("traced") != lengths[wrong] + 1:
            problems.append(f"the bench does not fail chain {wrong} on its length")
        if "scan trace: PASS" not in output:
            problems.append("the trace did not pass, so the bench alone is not shown to catch it")
        return problems + others_pass(rows, chains, (wrong,))

    def judge_count(status, output, rows):
        problems = [] if status else ["the run passed"]
        if f"{chains} chains, SCAN_CHAINS is {chains + 1}" not in output:
            problems.append("the trace does not count the chains short")
        return problems

    cases = [
        ("chains_crossed", f"SI of chain {crossed[0]} at 40% and chain {crossed[1]} at 60% swapped",
         crossed_netlist, None, None, judge_crossed),
        ("link_open", f"SI of chain {last} at 50% left open", open_netlist, None, None, judge_open),
        ("clock_mixed", f"the flip-flop of chain {last} at 50% clocked by clk", mixed_netlist, None, None,
         judge_mixed),
        ("chain_looped", f"SI of chain {looped} at 33% swapped with the flip-flop {LOOP_SIZE} further on",
         looped_netlist, None, None, judge_looped),
        ("length_wrong", f"the bench expects chain {wrong} one flip-flop longer", None, wrong, None, judge_wrong),
        ("chains_missing", f"the interface asks for {chains + 1} chains", None, None, chains + 1, judge_count),
    ]

    for case, description, edit, wrong_chain, wanted_chains, judge in cases:
        case_start = time.time()
        folder = os.path.join(out, case)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        print(f"scan selftest: {case}: {description}", flush=True)
        settings = {"SCAN_NETLIST": os.path.abspath(arguments.netlist), "SCAN_RUN": os.path.join(folder, "run"),
                    "SCAN_DOC": os.path.abspath(arguments.interface)}

        # Write the broken input
        try:
            if edit:
                settings["SCAN_NETLIST"] = os.path.join(folder, "hjt_slice.v")
                with open(settings["SCAN_NETLIST"], "w") as stream:
                    stream.write(edit(netlist_text))
            if wrong_chain is not None:
                settings["SCAN_EXPECTED"] = os.path.join(folder, "expected.txt")
                with open(os.path.join(control, "run", "expected.txt")) as source, \
                        open(settings["SCAN_EXPECTED"], "w") as target:
                    for line in source:
                        fields = line.split()
                        if int(fields[0]) == wrong_chain:
                            fields[1] = str(int(fields[1]) + 1)
                        target.write(" ".join(fields) + "\n")
            if wanted_chains is not None:
                settings["SCAN_DOC"] = os.path.join(folder, "interface.rst")
                with open(arguments.interface) as source:
                    text = re.sub(r"^SCAN_CHAINS(\s+)\d+", lambda match: f"SCAN_CHAINS{match.group(1)}{wanted_chains}",
                                  source.read(), count=1, flags=re.M)
                with open(settings["SCAN_DOC"], "w") as target:
                    target.write(text)
        except (LookupError, OSError) as error:
            report(case, [f"cannot build the fault: {error}"], time.time() - case_start)
            continue

        status, output, rows = run_check(arguments.make, folder, settings)
        problems = judge(status, output, rows)
        report(case, problems, time.time() - case_start)

        # Keep the broken netlist only where the fault was missed
        if edit and not problems:
            os.remove(settings["SCAN_NETLIST"])

    caught = sum(1 for case, good in results[1:] if good)
    faults = len(results) - 1
    if caught == faults:
        print(f"scan selftest: PASS, {caught} of {faults} faults caught in {time.time() - started:.0f} s")
        return 0
    print(f"scan selftest: FAIL, {caught} of {faults} faults caught in {time.time() - started:.0f} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
