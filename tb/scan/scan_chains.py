#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import glob
import os
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
FLOP = re.compile(r"^(SDF[HL]|DFF[HL]|DFFASRHQN)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def read_parameter(document, name):
    # Take a default from the parameter table of the interface description
    with open(document) as stream:
        for line in stream:
            found = re.match(rf"^{name}\s+(\d+)\s", line)
            if found:
                return int(found.group(1))
    raise NetlistError(f"no row {name} in the parameter table of {document}")


def read_cell_ports(paths):
    ports = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body.group(2)):
                names = re.sub(r"\b(reg|wire|logic|signed)\b|\[[^\]]*\]", " ", declaration.group(2))
                for pin in names.replace(",", " ").split():
                    pins[pin] = declaration.group(1)
            ports[body.group(1)] = pins
    return ports


def net_name(tokens, position):
    # Read one net reference: a name, a bit of a bus, a constant or nothing
    token = tokens[position]
    if token == ")":
        return None, position
    if token == "{":
        raise NetlistError("concatenation where one net is expected")
    if token[0] == "\\":
        name = token[1:]
    elif re.match(r"\d", token):
        return "const:" + token, position + 1
    else:
        name = token
    position += 1
    if tokens[position] == "[":
        name = f"{name}[{tokens[position + 1]}]"
        if tokens[position + 2] != "]":
            raise NetlistError(f"part select on net {name} is not supported")
        position += 3
    return name, position


def net_list(tokens, position):
    # Read the nets on a pin, most significant first
    if tokens[position] != "{":
        net, position = net_name(tokens, position)
        return ([net] if net else []), position
    nets = []
    position += 1
    while tokens[position] != "}":
        if tokens[position] == ",":
            position += 1
            continue
        net, position = net_name(tokens, position)
        nets.append(net)
    return nets, position + 1


def parse_netlist(path, top):
    with open(path, errors="replace") as stream:
        text = stream.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    tokens.append(";")
    ports = {}
    instances = []
    aliases = {}
    position = 0
    in_top = False
    found_top = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            in_top = tokens[position + 1].lstrip("\\") == top
            found_top = found_top or in_top
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            in_top = False
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word != "," and token != "wire" and not token.startswith("supply"):
                    ports[word.lstrip("\\")] = (token, width)
            position = end + 1
            continue
        if token == "assign":
            left, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"unexpected assign near {left}")
            right, position = net_name(tokens, position + 1)
            if tokens[position] != ";":
                raise NetlistError(f"only plain assigns are read, near {left}")
            aliases[left] = right
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        # Read an instance
        cell = token
        name = tokens[position + 1].lstrip("\\")
        position += 2
        if tokens[position] != "(":
            raise NetlistError(f"cannot read the statement at {cell} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"ordered connections on {name} are not supported")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise NetlistError(f"cannot read pin {pin} of {name}")
            nets, position = net_list(tokens, position + 3)
            if tokens[position] != ")":
                raise NetlistError(f"cannot read the net on pin {pin} of {name}")
            position += 1
            if nets:
                pins[pin] = nets
        if tokens[position + 1] != ";":
            raise NetlistError(f"missing semicolon after {name}")
        position += 2
        instances.append((cell, name, pins))
    if not found_top:
        raise NetlistError(f"no module {top} in {path}")
    return ports, instances, aliases


def pin_net(pins, pin):
    nets = pins.get(pin)
    return nets[0] if nets and len(nets) == 1 else None


def base_cell(cell):
    found = VT_SUFFIX.match(cell)
    return found.group(1) + "R" if found else cell


class Netlist:
    def __init__(self, ports, instances, aliases, cell_ports):
        self.ports = ports
        self.instances = {}
        self.drivers = {}
        self.missing = set()
        for cell, name, pins in instances:
            self.instances[name] = (cell, pins)
            directions = cell_ports.get(base_cell(cell))
            if directions is None:
                self.missing.add(cell)
                continue
            for pin, nets in pins.items():
                if directions.get(pin) == "output":
                    for bit, net in enumerate(reversed(nets)):
                        self.add_driver(net, ("cell", name, pin if len(nets) == 1 else f"{pin}[{bit}]"))
        for port, (direction, width) in ports.items():
            if direction != "input":
                continue
            if width is None:
                self.add_driver(port, ("port", port, None))
            else:
                for bit in range(min(width), max(width) + 1):
                    self.add_driver(f"{port}[{bit}]", ("port", f"{port}[{bit}]", None))
        for left, right in aliases.items():
            self.add_driver(left, ("alias", right, None))

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {net} has two drivers")
        self.drivers[net] = driver


def clock_port(netlist, net, memo):
    # Follow a clock net back through buffers, inverters and clock gates to a port
    path = []
    inverted = 0
    result = None
    while result is None:
        if net is None:
            result = ("an open clock input", 0)
        elif net in memo:
            result = memo[net]
        elif len(path) > 256:
            result = ("a clock loop", 0)
        else:
            path.append((net, inverted))
            kind, name, pin = netlist.drivers.get(net, ("none", net, None))
            if kind == "port":
                result = (name, 0)
            elif kind == "alias":
                net = name
            elif kind != "cell":
                result = ("an undriven clock", 0)
            else:
                cell, pins = netlist.instances[name]
                base = base_cell(cell)
                if BUFFER.match(base) or INVERTER.match(base) or CLOCK_GATE.match(base):
                    inverted += 1 if INVERTER.match(base) else 0
                    net = pin_net(pins, "CLK" if CLOCK_GATE.match(base) else "A")
                else:
                    result = (f"{cell} {name}", 0)
    port, tail = result
    for step, before in path:
        memo[step] = (port, (inverted - before + tail) % 2)
    return memo[path[0][0]] if path else result


def clock_name(port, inverted):
    return f"inverted {port}" if inverted else port


def trace_chain(netlist, chain, owner):
    # Walk back from scan_out through QN to SI links until a port is reached
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    fault = None
    start = None
    while fault is None:
        if net in seen:
            fault = f"loop at net {net}"
            break
        seen.add(net)
        kind, name, pin = netlist.drivers.get(net, ("none", net, None))
        if kind == "port":
            start = name
            if name != f"scan_in[{chain}]":
                fault = f"starts at {name}"
            break
        if kind == "alias":
            net = name
            continue
        if kind == "none":
            fault = f"tied to {net[6:]}" if net.startswith("const:") else f"net {net} has no driver"
            break
        cell, pins = netlist.instances[name]
        base = base_cell(cell)
        if SCAN_FLOP.match(base) and pin == "QN":
            if name in owner:
                fault = f"{name} is already on chain {owner[name]}"
                break
            owner[name] = chain
            flops.append(name)
            inversions += 1
            net = pin_net(pins, "SI")
        elif BUFFER.match(base) and pin == "Y":
            net = pin_net(pins, "A")
        elif INVERTER.match(base) and pin == "Y":
            inversions += 1
            net = pin_net(pins, "A")
        else:
            fault = f"net {net} is driven by {cell} {name} pin {pin}"
            break
        if net is None:
            fault = f"open input on {name}"
    flops.reverse()
    return flops, inversions, start, fault


def write_vt_models(path, cells, cell_ports):
    # Map the LVT and SLVT cells onto the RVT models, which are the only ones in the kit
    with open(path, "w") as stream:
        stream.write("// Threshold variants of the kit's cell models\n\n")
        for cell in sorted(cells):
            base = base_cell(cell)
            if base == cell or base not in cell_ports:
                continue
            pins = cell_ports[base]
            stream.write(f"module {cell} ({', '.join(pins)});\n")
            for pin, direction in pins.items():
                stream.write(f"  {direction} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            stream.write(f"  {base} u_cell ({connections});\n")
            stream.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="hjt_slice")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell and macro")
    parser.add_argument("--interface", required=True, help="interface description with the SCAN_CHAINS row")
    parser.add_argument("--limit", type=int, default=1000, help="longest chain allowed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()
    failures = []

    # Read the cell models and the netlist
    model_files = []
    for pattern in arguments.models:
        model_files += sorted(glob.glob(pattern))
    cell_ports = read_cell_ports(model_files)
    chains_wanted = read_parameter(arguments.interface, "SCAN_CHAINS")
    print(f"scan trace: reading {arguments.netlist}", flush=True)
    try:
        ports, instances, aliases = parse_netlist(arguments.netlist, arguments.top)
        netlist = Netlist(ports, instances, aliases, cell_ports)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"scan trace: FAIL, cannot read the netlist: {error}")
        return 1
    print(f"scan trace: {len(instances)} instances read in {time.time() - started:.1f} s", flush=True)
    if netlist.missing:
        failures.append(f"no model for {', '.join(sorted(netlist.missing))}")

    # Count the chains and the flip-flops
    chains_found = 0
    for port, (direction, width) in ports.items():
        if port in ("scan_in", "scan_out") and width is not None:
            count = max(width) - min(width) + 1
            chains_found = count if port == "scan_out" else chains_found
            if min(width) != 0:
                failures.append(f"{port} does not start at bit 0")
    if "scan_in" not in ports or "scan_out" not in ports:
        failures.append("no scan_in or scan_out bus")
    elif ports["scan_in"][1] != ports["scan_out"][1]:
        failures.append("scan_in and scan_out differ in width")
    if chains_found < chains_wanted:
        failures.append(f"{chains_found} chains, SCAN_CHAINS is {chains_wanted}")
    flops = {name: cell for name, (cell, pins) in netlist.instances.items() if FLOP.match(base_cell(cell))}
    plain = [name for name, cell in flops.items() if not SCAN_FLOP.match(base_cell(cell))]
    if plain:
        failures.append(f"{len(plain)} flip-flops without scan, such as {plain[0]}")

    # Trace every chain and find its clock
    owner = {}
    memo = {}
    rows = []
    order = []
    for chain in range(chains_found):
        members, inversions, start, fault = trace_chain(netlist, chain, owner)
        clocks = sorted({clock_name(*clock_port(netlist, pin_net(netlist.instances[name][1], "CLK"), memo))
                         for name in members})
        wanted_clock = "axil_clk" if chain == chains_wanted - 1 else "clk"
        if fault is None and len(clocks) != 1:
            fault = f"clocked by {', '.join(clocks) or 'nothing'}"
        elif fault is None and clocks[0] != wanted_clock:
            fault = f"on {clocks[0]}, the interface puts it on {wanted_clock}"
        if fault is None and len(members) > arguments.limit:
            fault = f"{len(members)} flip-flops, more than {arguments.limit}"
        # Inverter pairs from timing repair may sit between two flip-flops.
        # Only an odd count breaks the polarity that the interface gives.
        if fault is None and (inversions - len(members)) % 2:
            fault = f"{inversions - len(members)} inverters between the flip-flops, an odd count"
        clock = clocks[0] if len(clocks) == 1 else wanted_clock
        order.append(members)
        rows.append((chain, clock, len(members), inversions,
                     members[0] if members else "-", members[-1] if members else "-", fault))
        if fault:
            failures.append(f"chain {chain} {fault}")

    off_chain = sorted(set(flops) - set(owner))
    if off_chain:
        failures.append(f"{len(off_chain)} flip-flops on no chain, such as {off_chain[0]}")

    # Write the expected lengths for the bench and the trace report
    # A chain with a fault keeps the length traced back from its scan_out,
    # and the bench fails it whatever it measures.
    with open(os.path.join(arguments.out, "expected.txt"), "w") as stream:
        for chain, clock, length, inversions, first, last, fault in rows:
            stream.write(f"{chain} {length} {1 if clock == 'axil_clk' else 0} {0 if fault else 1}\n")
    with open(os.path.join(arguments.out, "trace.txt"), "w") as stream:
        stream.write(f"netlist\t{os.path.abspath(arguments.netlist)}\n")
        stream.write(f"flip-flops\t{len(flops)}\non chains\t{len(owner)}\n\n")
        stream.write("chain\tclock\tlength\tinversions\tfirst\tlast\tfault\n")
        for chain, clock, length, inversions, first, last, fault in rows:
            stream.write(f"{chain}\t{clock}\t{length}\t{inversions}\t{first}\t{last}\t{fault or '-'}\n")
        for name in off_chain:
            stream.write(f"off chain\t{name}\n")
    with open(os.path.join(arguments.out, "order.txt"), "w") as stream:
        for chain, members in enumerate(order):
            for position, name in enumerate(members):
                stream.write(f"{chain} {position} {name}\n")
    write_vt_models(os.path.join(arguments.out, "vt_cells.v"), {cell for cell, name, pins in instances}, cell_ports)

    # Report
    print(f"scan trace: {chains_found} chains hold {len(owner)} of {len(flops)} flip-flops, "
          f"{sum(row[3] - row[2] for row in rows)} inverters between them")
    if failures:
        for failure in failures[:12]:
            print(f"scan trace: {failure}")
        print(f"scan trace: FAIL in {time.time() - started:.1f} s")
        return 1
    print(f"scan trace: PASS in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
