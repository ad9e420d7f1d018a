#!/usr/bin/env python3
"""Count the hold buffers of a netlist by the paths they pad"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        if kind == "input":
            ports.update(name.strip() for name in names.split(","))
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = value.strip()
        cells[name] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold")
    options = parser.parse_args()

    # Index drivers and loads
    ports, cells = read_netlist(options.netlist)
    if not cells:
        print(f"hold buffers: no cells read from {options.netlist}")
        return 1
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or re.sub(r"\[\d+\]$", "", pin).endswith("_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_buffer(name):
        return cells[name][0].startswith("BUF")

    def origin(net):
        # Walk back through buffers to the first other driver or a port
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            name, _ = driver[net]
            if not is_buffer(name):
                return "cell"
            net = cells[name][1].get("A")
        base = re.sub(r"\[\d+\]$", "", net or "")
        return "port" if base in ports else "cell"

    def ends(net):
        # Walk forward through buffers to the pins that end the path
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if is_buffer(name):
                    stack.append(cells[name][1].get("Y"))
                else:
                    found.append((cells[name][0], pin))
        return found

    # Sort each hold buffer into a class
    counts = collections.Counter()
    total = 0
    for name, (master, pins) in cells.items():
        if not name.lstrip("\\").startswith(options.prefix) or not master.startswith("BUF"):
            continue
        total += 1
        sinks = ends(pins.get("Y"))
        if origin(pins.get("A")) == "port":
            kind = "ports"
        elif sinks and all(pin == "SI" for _, pin in sinks):
            kind = "shift links"
        elif any(not master.startswith(("SDF", "DFF", "ICG")) and pin not in ("A", "B") and master.startswith("fake")
                 for master, pin in sinks):
            kind = "macro inputs"
        else:
            kind = "functional paths"
        counts[kind] += 1
    print(f"hold buffers: {total} in {options.netlist}")
    for kind in ("shift links", "functional paths", "macro inputs", "ports"):
        share = 100.0 * counts[kind] / total if total else 0.0
        print(f"hold buffers: {kind:17s} {counts[kind]:6d}  {share:5.1f}%")
    return 0 if total else 1


if __name__ == "__main__":
    sys.exit(main())
