#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CLOCKS = ("clk", "axil_clk")

# Arc values are read at this slew and load. 5 fF is the load that the
# constraints put on every port.
SUMMARY_SLEW_PS = 20.0
SUMMARY_LOAD_FF = 5.0


class Checks:
    def __init__(self, view):
        self.view = view
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, figure):
        verdict = "PASS" if ok else "FAIL"
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"views check: {self.view:<11} {name:<22} {verdict:<4} {figure}", flush=True)

    def finish(self):
        print(f"views check: {self.view}: {self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed else 0


def plain(name):
    """Name without the escapes that DEF puts before brackets and dividers."""
    return name.replace("\\", "")


def expand_bus(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# DEF

def read_def(path, want_nets=False):
    """Die, ports and, on request, the instances that signal nets reach."""
    layout = {"ports": {}, "components": {}, "connected": set()}
    section = None
    port = None
    in_connections = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    layout["die"] = numbers[:4]
                elif text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif want_nets and text.startswith("NETS "):
                    section = "NETS"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                if match:
                    port = {"direction": None, "use": "SIGNAL", "layers": set()}
                    layout["ports"][match.group(1)] = port
                for key, value in re.findall(r"\+ (DIRECTION|USE) (\w+)", text):
                    port["direction" if key == "DIRECTION" else "use"] = value
                for layer in re.findall(r"\+ LAYER (\S+)", text):
                    port["layers"].add(layer)
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", text)
                if match:
                    layout["components"][plain(match.group(1))] = match.group(2)
            elif section == "NETS":
                if text.startswith("- "):
                    in_connections = True
                    text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                elif text.startswith("+") or text.startswith("NEW"):
                    in_connections = False
                if in_connections:
                    for instance, _pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        if instance != "PIN":
                            layout["connected"].add(plain(instance))
    layout["signal_ports"] = {name for name, port in layout["ports"].items() if port["use"] not in ("POWER", "GROUND")}
    return layout


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# Verilog netlist

def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    netlist = {"module": module.group(1) if module else None, "ports": {}, "instances": {}, "drivers": {}, "aliases": {},
               "used": set()}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        for bit in (expand_bus(name, msb, lsb) if msb else [name]):
            netlist["ports"][bit] = direction
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        netlist["aliases"][unescape(target)] = unescape(source)
        netlist["used"].add(unescape(source))
    instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, instance, body in instance_pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = unescape(instance)
        netlist["instances"][instance] = master
        for _pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = unescape(net.strip())
            if not net:
                continue
            netlist["used"].add(net)
            if re.match(r"TIE(HI|LO)", master):
                netlist["drivers"][net] = "constant"
    return netlist


def constant_outputs(netlist):
    found = set()
    for port, direction in netlist["ports"].items():
        if direction != "output":
            continue
        net = port
        for _ in range(len(netlist["aliases"]) + 1):
            if net not in netlist["aliases"]:
                break
            net = netlist["aliases"][net]
        if netlist["drivers"].get(net) == "constant":
            found.add(port)
    return found


def unused_inputs(netlist):
    return {port for port, direction in netlist["ports"].items() if direction == "input" and port not in netlist["used"]}


def case_analysis_ports(sdc_path):
    text = Path(sdc_path).read_text()
    return set(re.findall(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^\]\}]+?)\}?\]", text, re.M))


# Interface document

def interface_clocks(path):
    """Clock of each port bit from the port table of the interface document."""
    lines = Path(path).read_text().splitlines()
    start = next(index for index, line in enumerate(lines) if line.strip() == "Ports")
    rules = [index for index in range(start, len(lines)) if re.match(r"^=+( +=+)+\s*$", lines[index])]
    header, body_start, body_end = rules[0], rules[1], rules[2]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[header])]
    names = [lines[header + 1][begin:end if index < len(spans) - 1 else None].strip()
             for index, (begin, end) in enumerate(spans)]
    clocks = {}
    for line in lines[body_start + 1:body_end]:
        cells = {}
        for index, (begin, end) in enumerate(spans):
            stop = spans[index + 1][0] if index < len(spans) - 1 else None
            cells[names[index]] = line[begin:stop].strip()
        clocks[cells["Port"]] = cells["Clock"]
    return clocks


def port_base(name):
    return name.split("[", 1)[0]


# Liberty

def tokenize_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse_liberty(text):
    tokens = tokenize_liberty(text)
    position = 0

    def group_body():
        nonlocal position
        group = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position].strip('"')
                    position += 1
                position += 1
                group["attributes"][name] = value
                continue
            assert tokens[position] == "(", f"unexpected {tokens[position]} after {name}"
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group_body()
                position += 1
                child["type"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group["attributes"][name] = arguments
        return group

    top = group_body()
    return top["groups"][0]


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low) if high != low else 0.0
            return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["arguments"][0], {}) if group["arguments"] else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.axes = []
        for key in ("index_1", "index_2"):
            source = group["attributes"].get(key) or template.get(key)
            if source:
                self.axes.append([float(value) for value in source[0].split(",")])
        self.values = numbers(group["attributes"]["values"])

    def at(self, slew, load):
        def value_of(variable):
            return load if variable and "capacitance" in variable else slew
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], value_of(self.variables[0]))
        rows = [interpolate(self.axes[1], row, value_of(self.variables[1])) for row in self.values]
        return interpolate(self.axes[0], rows, value_of(self.variables[0]))


def liberty_values(path):
    library = parse_liberty(Path(path).read_text())
    time_scale = {"1ps": 1.0, "1ns": 1000.0}[library["attributes"]["time_unit"]]
    load_unit = library["attributes"].get("capacitive_load_unit", ["1", "ff"])
    load_scale = float(load_unit[0]) * {"ff": 1.0, "pf": 1000.0}[load_unit[1].lower()]
    templates = {}
    for template in children(library, "lu_table_template"):
        entry = dict(template["attributes"])
        for key in ("variable_1", "variable_2"):
            if key in entry:
                entry[key] = entry[key].strip()
        templates[template["arguments"][0]] = entry
    cell = children(library, "cell")[0]
    pins = children(cell, "pin")
    for bus in children(cell, "bus"):
        pins += children(bus, "pin")
    clocks = {pin["arguments"][0] for pin in pins if pin["attributes"].get("clock") == "true"}
    operating = {key: float(library["attributes"][key]) for key in ("nom_voltage", "nom_temperature")
                 if key in library["attributes"]}
    slew = SUMMARY_SLEW_PS / time_scale
    load = SUMMARY_LOAD_FF / load_scale
    arcs = []
    for pin in pins:
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", pin["arguments"][0])
            for table in timing["groups"]:
                if table["type"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    value = Table(table, templates).at(slew, load) * time_scale
                    arcs.append((pin["arguments"][0], related, kind, value))
    return {"name": library["arguments"][0], "area": float(cell["attributes"].get("area", "nan")), "arcs": arcs,
            "clocks": clocks, "operating": operating}


def operating_point(path):
    """Nominal voltage and temperature from the header of a cell library."""
    opener = gzip.open if str(path).endswith(".gz") else open
    found = {}
    with opener(path, "rt") as lines:
        for line in lines:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.eE+]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or re.match(r"\s*cell\s*\(", line):
                break
    return found


def clock_periods(text):
    """Periods given as 'clk=1176 axil_clk=2352'."""
    periods = {}
    for item in text.split():
        name, _, value = item.partition("=")
        periods[name] = float(value)
    return periods


def run_sta(command, environment, log_path):
    merged = dict(os.environ, **environment)
    script = str(Path(__file__).with_name("check_views.tcl"))
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command) + [script], env=merged, stdout=log, stderr=subprocess.STDOUT).returncode
    records = []
    problems = []
    for line in Path(log_path).read_text().splitlines():
        if "\t" in line or line == "done":
            records.append(line.split("\t"))
        elif re.match(r"^(Warning|Error)\b", line):
            problems.append(line)
    if status != 0 or not records or records[-1] != ["done"]:
        problems.append(f"the session ended with exit {status} and without its last record" if status
                        else "the session ended without its last record")
    return records, problems


# Subcommands

def check_gds(arguments):
    import klayout.db as db
    checks = Checks("gds")
    layout = read_def(arguments.def_file)
    gds = db.Layout()
    gds.read(arguments.gds)
    tops = [cell.name for cell in gds.top_cells()]
    checks.result("top cell", tops == ["hjt_slice"], f"top cells {', '.join(tops)}")
    box = gds.top_cells()[0].dbbox() if tops else db.DBox()
    die = [value / layout["dbu"] for value in layout["die"]]
    inside = box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3 and box.right <= die[2] + 1e-3 and box.top <= die[3] + 1e-3
    checks.result("outline", inside and box.width() > 0.99 * (die[2] - die[0]),
                  f"{box.width():.3f} x {box.height():.3f} um against a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    size = os.path.getsize(arguments.gds) / 1e6
    checks.result("size", size > 0, f"{size:.1f} MB")
    return checks.finish()


def check_lef(arguments):
    checks = Checks("lef")
    layout = read_def(arguments.def_file)
    text = Path(arguments.lef).read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    checks.result("macro", macros == ["hjt_slice"], f"macros {', '.join(macros)}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    die = [value / layout["dbu"] for value in layout["die"]]
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    checks.result("size", abs(width - (die[2] - die[0])) < 1e-3 and abs(height - (die[3] - die[1])) < 1e-3,
                  f"{width} x {height} um")

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"LAYER (\S+) ;", body)),
            "shapes": len(re.findall(r"RECT", body)),
        }
    missing = sorted(set(layout["ports"]) - set(pins))
    extra = sorted(set(pins) - set(layout["ports"]))
    checks.result("pins", not missing and not extra,
                  f"{len(pins)} pins, {len(layout['ports'])} ports in the DEF"
                  + (f", missing {' '.join(missing[:5])}" if missing else "") + (f", extra {' '.join(extra[:5])}" if extra else ""))
    wrong_layers = [name for name in set(pins) & set(layout["ports"])
                    if not layout["ports"][name]["layers"] <= pins[name]["layers"] or not pins[name]["shapes"]]
    checks.result("pin layers", not wrong_layers,
                  f"{len(wrong_layers)} pins whose shapes miss a layer of the DEF's port" if wrong_layers else "every pin on its DEF layers")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        entry = pins.get(supply, {"use": None, "layers": set(), "shapes": 0})
        checks.result(f"{supply} pin", entry["use"] == use and {"M8", "M9"} <= entry["layers"],
                      f"USE {entry['use']}, {entry['shapes']} shapes on {' '.join(sorted(entry['layers'])) or 'no layer'}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    layers = sorted(set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))) if obstruction else []
    routing = [f"M{index}" for index in range(1, 10)]
    checks.result("obstructions", set(routing) <= set(layers),
                  f"{len(re.findall('RECT', obstruction.group(1))) if obstruction else 0} shapes on {' '.join(layers)}")
    return checks.finish()


def check_netlist(arguments):
    checks = Checks("netlist")
    layout = read_def(arguments.def_file, want_nets=True)
    netlist = read_netlist(arguments.netlist)
    checks.result("module", netlist["module"] == "hjt_slice", f"module {netlist['module']}")
    ports = set(netlist["ports"])
    expected = layout["signal_ports"]
    checks.result("ports", ports == expected,
                  f"{len(ports)} ports, {len(expected)} signal ports in the DEF"
                  + (f", differing {' '.join(sorted(ports ^ expected)[:5])}" if ports != expected else ""))
    directions = [name for name in ports & expected
                  if netlist["ports"][name].upper() != (layout["ports"][name]["direction"] or "").upper()]
    checks.result("directions", not directions, f"{len(directions)} ports differ" if directions else "as in the DEF")
    instances = set(netlist["instances"])
    logical = layout["connected"]
    physical = set(layout["components"]) - logical
    left_in = instances & physical
    checks.result("physical cells", not left_in,
                  f"{len(physical)} instances without a signal net left out" + (f", {len(left_in)} still in" if left_in else ""))
    checks.result("instances", instances == logical,
                  f"{len(instances)} instances, {len(logical)} on signal nets in the DEF"
                  + (f", differing {' '.join(sorted(instances ^ logical)[:5])}" if instances != logical else ""))
    kinds = sorted({re.match(r"[A-Za-z]+?(?=x|_|$)", layout["components"][name]).group(0) for name in physical})
    print(f"views check: netlist: left out {', '.join(kinds)}", flush=True)

    # Compare with the netlist that the layout step wrote beside its DEF
    # That netlist may keep the physical-only cells, which are left aside.
    reference = read_netlist(arguments.reference)
    differing = sorted(name for name in set(netlist["instances"]) | set(reference["instances"])
                       if name not in physical and netlist["instances"].get(name) != reference["instances"].get(name))
    kept = len(set(reference["instances"]) & physical)
    same = not differing and reference["ports"] == netlist["ports"]
    checks.result("reference", same,
                  f"same cells and ports as {Path(arguments.reference).name}, which keeps {kept} physical-only cells"
                  if same else f"{len(differing)} instances differ from {Path(arguments.reference).name}, "
                  f"{' '.join(differing[:5])}" + ("" if reference["ports"] == netlist["ports"] else ", and the ports"))
    return checks.finish()


def check_writer(arguments):
    """The views step's own first line, and no word of the list anywhere."""
    path = Path(arguments.file)
    checks = Checks("writer")
    lines = path.read_text(errors="replace").splitlines()
    first = lines[0] if lines else ""
    checks.result("header", first == arguments.header,
                  f"{path.name} begins with the views step's line" if first == arguments.header
                  else f"{path.name} begins with: {first[:80]}")

    # Look for each word in any case
    words = arguments.words.split()
    found = []
    for number, line in enumerate(lines, 1):
        lower = line.lower()
        found += [f"{word} on line {number}" for word in words if word.lower() in lower]
    checks.result("words", bool(words) and not found,
                  "no words to look for" if not words
                  else f"none of {len(words)} in {len(lines)} lines" if not found
                  else f"{len(found)} found, {', '.join(found[:3])}")
    return checks.finish()


def check_revisions(arguments):
    """Both revisions must fit the same place in the chip."""
    checks = Checks("revisions")
    first, second = (Path(folder) for folder in arguments.folders)

    def abstract(folder):
        text = (folder / "hjt_slice.lef").read_text()
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
        pins = {}
        for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
            body = match.group(2)
            shapes = []
            layer = None
            for found_layer, rectangle in re.findall(r"LAYER (\S+) ;|RECT ([^;]+);", body):
                layer = found_layer or layer
                if rectangle:
                    shapes.append((layer, " ".join(rectangle.split())))
            shapes.sort()
            direction = re.search(r"DIRECTION (\w+)", body)
            pins[match.group(1)] = (direction.group(1) if direction else None, shapes)
        return (size.groups() if size else None), pins

    size_first, pins_first = abstract(first)
    size_second, pins_second = abstract(second)
    checks.result("size", size_first is not None and size_first == size_second,
                  f"{' x '.join(size_first or ['?'])} and {' x '.join(size_second or ['?'])} um")
    differing = sorted(name for name in set(pins_first) | set(pins_second) if pins_first.get(name) != pins_second.get(name))
    checks.result("pins", not differing and bool(pins_first),
                  f"{len(pins_first)} pins with equal shapes" if not differing else
                  f"{len(differing)} of {len(pins_first)} pins differ in place, layer or direction, {' '.join(differing[:5])}")
    ports_first = read_netlist(first / "hjt_slice.v")["ports"]
    ports_second = read_netlist(second / "hjt_slice.v")["ports"]
    checks.result("ports", ports_first == ports_second and bool(ports_first),
                  f"{len(ports_first)} netlist ports with equal directions" if ports_first == ports_second
                  else "the netlists differ in their ports")
    sources = [(folder / "hjt_slice_func.sdc").read_text().splitlines() for folder in (first, second)]
    changed = [(old, new) for old, new in zip(*sources) if old != new]
    beyond = [old for old, _ in changed if not re.match(r"^(# Core clock period|set clk_period )", old)]
    same_length = len(sources[0]) == len(sources[1])
    checks.result("constraints", same_length and not beyond,
                  f"functional copies differ in {len(changed)} lines, the period alone" if same_length and not beyond
                  else f"functional copies differ beyond the period, first at: {beyond[0].strip() if beyond else 'their length'}")
    shift = [(folder / "hjt_slice_shift.sdc").read_bytes() for folder in (first, second)]
    checks.result("shift", shift[0] == shift[1], "shift copies equal" if shift[0] == shift[1] else "shift copies differ")
    return checks.finish()


def check_liberty(arguments):
    checks = Checks(f"lib {arguments.revision} {arguments.corner}")
    netlist = read_netlist(arguments.netlist)
    started = time.time()
    records, problems = run_sta(arguments.sta, {"VIEWS_CHECK": "liberty", "LIBERTY_FILE": arguments.liberty},
                                arguments.log)
    cells = [record[1] for record in records if record[0] == "cell"]
    checks.result("read", not problems and cells == ["hjt_slice"],
                  f"cell {' '.join(cells) or 'none'} in {time.time() - started:.0f} s" + (f", {problems[0]}" if problems else ""))
    pins = {record[1]: record[2] for record in records if record[0] == "pin"}
    arcs = [record[1:] for record in records if record[0] == "arc"]

    ports = netlist["ports"]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    checks.result("pins", not missing and not extra,
                  f"{len(pins)} pins" + (f", missing {' '.join(missing[:5])}" if missing else "")
                  + (f", extra {' '.join(extra[:5])}" if extra else ""))
    directions = [name for name in set(pins) & set(ports) if pins[name] != ports[name]]
    checks.result("directions", not directions, f"{len(directions)} differ from the netlist" if directions else "as in the netlist")

    # Ports that need no arc
    # Unused inputs have no load, inputs under case analysis are constant in
    # this mode, and tied outputs have no path from a clock.
    held = case_analysis_ports(arguments.sdc)
    unused = unused_inputs(netlist)
    constant = constant_outputs(netlist)
    clock_of = interface_clocks(arguments.interface)

    checks_at = {}
    launches = {}
    for source, target, role, edges in arcs:
        if role in ("setup", "hold"):
            checks_at.setdefault(target, {}).setdefault(role, set()).add((source, edges))
        elif role == "Reg Clk to Q":
            launches.setdefault(target, set()).add((source, edges))
    faults = []
    for port, direction in sorted(ports.items()):
        expected_clock = clock_of.get(port_base(port), "")
        allowed = {expected_clock} if expected_clock else set(CLOCKS)
        if port in CLOCKS:
            continue
        if direction == "input":
            if port in unused or port in held:
                continue
            found = checks_at.get(port, {})
            for role in ("setup", "hold"):
                clocks = {source for source, edges in found.get(role, set()) if edges == "rise"}
                if not clocks or not clocks <= allowed:
                    faults.append(f"{port} {role} against {' '.join(sorted(clocks)) or 'nothing'}")
        else:
            if port in constant:
                continue
            clocks = {source for source, edges in launches.get(port, set()) if edges == "rise"}
            if not clocks or not clocks <= allowed:
                faults.append(f"{port} clock to output from {' '.join(sorted(clocks)) or 'nothing'}")
    inputs = sum(1 for direction in ports.values() if direction == "input")
    outputs = len(ports) - inputs
    checks.result("arcs", not faults,
                  f"setup and hold on {inputs - len(CLOCKS) - len(unused) - len(held & set(ports))} inputs, "
                  f"clock to output on {outputs - len(constant)} outputs; exempt {len(unused)} unused and "
                  f"{len(held)} held inputs, {len(constant)} tied outputs"
                  + (f"; faults: {'; '.join(faults[:5])}" if faults else ""))
    stray = [port for port in set(pins) & (unused | constant) if checks_at.get(port) or launches.get(port)]
    checks.result("exempt ports", not stray, f"{len(stray)} exempt ports carry arcs" if stray else "carry no arc")

    values = liberty_values(arguments.liberty)
    periods = clock_periods(arguments.clocks)
    summary = {"corner": arguments.corner, "revision": arguments.revision, "periods": periods, "library": values["name"],
               "area": values["area"], "inputs": inputs, "outputs": outputs, "clocks": {}, "outputs_by_port": {}}
    for clock in CLOCKS:
        entry = {}
        own = [arc for arc in values["arcs"] if arc[1] == clock]
        tree_max = [value for pin, _, kind, value in own if kind == "max_clock_tree_path" and pin == clock]
        tree_min = [value for pin, _, kind, value in own if kind == "min_clock_tree_path" and pin == clock]
        period = [value for pin, _, kind, value in own if kind == "minimum_period" and pin == clock]
        setups = [(value, pin) for pin, _, kind, value in own if kind == "setup_rising"]
        holds = [(value, pin) for pin, _, kind, value in own if kind == "hold_rising"]
        delays = [(value, pin) for pin, _, kind, value in own if kind == "rising_edge"]
        entry["insertion_max"] = max(tree_max) if tree_max else None
        entry["insertion_min"] = min(tree_min) if tree_min else None
        entry["minimum_period"] = max(period) if period else None
        entry["setup"] = max(setups) if setups else None
        entry["hold"] = max(holds) if holds else None
        entry["output_max"] = max(delays) if delays else None
        entry["output_min"] = min(delays) if delays else None
        summary["clocks"][clock] = entry
        for value, pin in delays:
            slot = summary["outputs_by_port"].setdefault(pin, {"max": value, "min": value})
            slot["max"] = max(slot["max"], value)
            slot["min"] = min(slot["min"], value)
    complete = all(entry["setup"] and entry["output_max"] and entry["insertion_max"] for entry in summary["clocks"].values())
    checks.result("values", complete,
                  f"area {values['area']:.1f} um2, clk insertion {summary['clocks']['clk']['insertion_max'] or 0:.1f} ps"
                  if complete else "a clock lacks its tree, setup or output values")

    # Hold the model to its revision and corner
    # The name is written with the revision and corner of the session, the
    # operating point comes from the cell libraries that it read, and the
    # block's own register paths must fit the clocks of the revision.
    expected = f"hjt_slice_{arguments.revision}_{arguments.corner}"
    checks.result("library", values["name"] == expected,
                  values["name"] + ("" if values["name"] == expected else f", not {expected}"))
    reference = operating_point(arguments.cell_library)
    model = values["operating"]
    checks.result("operating point", bool(reference) and model == reference,
                  f"{model.get('nom_voltage', '?')} V and {model.get('nom_temperature', '?')} C"
                  + ("" if model == reference else
                     f", the corner's cells {reference.get('nom_voltage', '?')} V and {reference.get('nom_temperature', '?')} C"))
    faults = []
    if values["clocks"] != set(periods):
        faults.append(f"clock pins {' '.join(sorted(values['clocks'])) or 'none'}")
    for clock, period in periods.items():
        need = summary["clocks"].get(clock, {}).get("minimum_period")
        if need is None:
            faults.append(f"{clock} without a minimum period")
        elif need > period:
            faults.append(f"{clock} needs {need:.1f} ps")
    checks.result("clock periods", not faults,
                  ", ".join(f"{clock} {summary['clocks'].get(clock, {}).get('minimum_period') or 0:.1f} of {period:.1f} ps"
                            for clock, period in periods.items()) + (f"; {'; '.join(faults)}" if faults else ""))
    Path(arguments.summary).write_text(json.dumps(summary, indent=1))
    return checks.finish()


def check_timing(arguments):
    checks = Checks(f"timing {arguments.revision}")
    libraries = dict(arguments.libs)
    expected_periods = {mode: clock_periods(text) for mode, text in arguments.clocks}
    runs = [run.split(":") for run in arguments.run]

    # Set CLK_PERIOD_PS to a period of neither revision
    # A copy of the constraints that still reads the setting then fails on
    # its clock periods.
    def one(corner, mode):
        environment = {"VIEWS_CHECK": "timing", "LIB_FILES": libraries[corner], "NETLIST_FILE": arguments.netlist,
                       "SPEF_FILE": arguments.spef.format(corner=corner), "SDC_FILE": arguments.sdc.format(mode=mode),
                       "SDC_READBACK": str(Path(arguments.logs) / f"readback_{mode}_{corner}.sdc"),
                       "CLK_PERIOD_PS": "1000"}
        started = time.time()
        log = Path(arguments.logs) / f"timing_{mode}_{corner}.log"
        records, problems = run_sta(arguments.sta, environment, log)
        return corner, mode, records, problems, time.time() - started

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for corner, mode, records, problems, seconds in pool.map(lambda run: one(*run), runs):
            facts = {}
            issues = []
            periods = {}
            budgets = {}
            paths = []
            for record in records:
                if record[0] == "setup_issue":
                    issues.append(record[1])
                elif record[0] == "period" and len(record) == 3:
                    periods[record[1]] = float(record[2])
                elif record[0] == "budget" and len(record) == 6:
                    _, direction, clock, bound, value, port = record
                    key = f"{clock} {direction} {bound} {float(value):.2f}"
                    budgets.setdefault(key, set()).add(port_base(port))
                elif record[0] == "path" and len(record) == 9:
                    _, kind, delay, slack, start, end, start_clock, end_clock, macro = record
                    paths.append({"kind": kind, "check": "setup" if delay == "max" else "hold", "slack": float(slack),
                                  "start": start, "end": end, "start_clock": start_clock, "end_clock": end_clock,
                                  "macro": macro == "1"})
                elif len(record) > 1:
                    facts.setdefault(record[0], record[1])
            name = f"{mode} {corner}"
            checks.result(f"{name} read", not problems, f"{seconds:.0f} s" + (f", {problems[0]}" if problems else ""))
            loaded = int(facts.get("unannotated_loaded", "-1"))
            checks.result(f"{name} parasitics", loaded == 0,
                          f"every loaded net annotated, {facts.get('unannotated_loose', '?')} drivers without a load"
                          if loaded == 0 else f"{loaded} loaded nets without parasitics")
            checks.result(f"{name} constraints", not issues and "slack_setup" in facts,
                          "check_setup clean" if not issues else f"{len(issues)} lines, {issues[0]}")
            expected = expected_periods.get(mode, {})
            same = bool(periods) and set(periods) == set(expected) and all(
                abs(periods[clock] - expected[clock]) < 0.01 for clock in expected)
            checks.result(f"{name} clocks", same,
                          ", ".join(f"{clock} {period:.1f} ps" for clock, period in sorted(periods.items()))
                          + ("" if same else ", expected " + ", ".join(f"{clock} {period:.1f} ps"
                                                                      for clock, period in sorted(expected.items()))))

            # Worst port path of each clock
            # An input's clock is that of its input delay, an output's that of
            # its output delay.
            ports = {}
            for path in paths:
                if path["kind"] not in ("input", "output"):
                    continue
                clock = path["start_clock"] if path["kind"] == "input" else path["end_clock"]
                slot = ports.setdefault(f"{clock} {path['kind']} {path['check']}", path)
                if path["slack"] < slot["slack"]:
                    ports[f"{clock} {path['kind']} {path['check']}"] = path
            wanted = [f"{clock} {kind} {check}" for clock in CLOCKS for kind in ("input", "output")
                      for check in ("setup", "hold")]
            missing = [key for key in wanted if key not in ports]
            checks.result(f"{name} ports", not missing,
                          f"worst paths of {len(wanted)} port groups" if not missing else f"no path for {', '.join(missing[:3])}")
            worst = {}
            for path in paths:
                if path["kind"] in ("all", "macro_input", "macro_output"):
                    key = path["check"] if path["kind"] == "all" else f"{path['kind']} {path['check']}"
                    if key not in worst or path["slack"] < worst[key]["slack"]:
                        worst[key] = path
            macros = int(facts.get("macros", "0"))
            checks.result(f"{name} macros", macros > 0 and len(worst) == 6,
                          f"{macros} macros, worst paths to and from them found" if macros and len(worst) == 6
                          else f"{macros} macros, {len(worst)} of 6 worst paths found")

            setup = float(facts.get("slack_setup", "nan"))
            hold = float(facts.get("slack_hold", "nan"))
            results[name] = {"corner": corner, "mode": mode, "setup": setup, "hold": hold, "periods": periods,
                             "budgets": {key: sorted(bases) for key, bases in sorted(budgets.items())},
                             "ports": ports, "worst": worst}
            print(f"views check: {checks.view:<11} {name:<22} setup {setup:+.1f} ps, hold {hold:+.1f} ps", flush=True)
    Path(arguments.summary).write_text(json.dumps(results, indent=1))
    return checks.finish()


def summarize(arguments):
    corners = [json.loads(Path(path).read_text()) for path in arguments.liberty_summaries]
    timing = json.loads(Path(arguments.timing).read_text()) if arguments.timing else {}
    revision = corners[0]["revision"]
    periods = corners[0]["periods"]
    checks = Checks(f"summary {revision}")
    lines = []
    names = [corner["corner"] for corner in corners]

    def row(label, values, unit=""):
        cells = "".join(f"{value:>12}" for value in values)
        lines.append(f"{label:<34}{cells} {unit}".rstrip())

    def number(value):
        return "-" if value is None else f"{value:.1f}"

    lines.append(f"Revision {revision} MHz: " + ", ".join(f"{clock} {period:.1f} ps" for clock, period in periods.items()))
    lines.append("")
    lines.append(f"Timing models at {SUMMARY_SLEW_PS:.0f} ps slew and {SUMMARY_LOAD_FF:.0f} fF load")
    row("", names)
    row("area", [f"{corner['area']:.1f}" for corner in corners], "um2")
    row("pins in, out", [f"{corner['inputs']}, {corner['outputs']}" for corner in corners])
    for clock in CLOCKS:
        row(f"{clock} insertion delay min, max",
            [f"{number(corner['clocks'][clock]['insertion_min'])}/{number(corner['clocks'][clock]['insertion_max'])}" for corner in corners], "ps")
        row(f"{clock} minimum period", [number(corner["clocks"][clock]["minimum_period"]) for corner in corners], "ps")
        for key, label in (("setup", "worst input setup"), ("hold", "worst input hold"),
                           ("output_max", "latest clock to output"), ("output_min", "earliest clock to output")):
            row(f"{clock} {label}", [number((corner["clocks"][clock][key] or [None])[0]) for corner in corners], "ps")
    lines.append("")
    for clock in CLOCKS:
        for key, label in (("setup", "worst input setup"), ("output_max", "latest clock to output"),
                           ("output_min", "earliest clock to output")):
            ports = [(corner["clocks"][clock][key] or [None, "-"])[1] for corner in corners]
            lines.append(f"{clock} {label} at: {', '.join(f'{name} {port}' for name, port in zip(names, ports))}")
    if timing:
        lines.append("")
        lines.append("Worst slack of the netlist with its parasitics and constraints (ps)")
        for name, entry in timing.items():
            lines.append(f"  {name:<12} setup {entry['setup']:+8.1f}   hold {entry['hold']:+8.1f}")

        # Port budgets of the functional copy
        functional = [entry for entry in timing.values() if entry["mode"] == "func"]
        if functional:
            lines.append("")
            lines.append("Port budgets of the functional constraints, from the mean clock arrival (ps)")
            for key, bases in functional[0]["budgets"].items():
                clock, direction, bound, value = key.split()
                if bound == "max":
                    lines.append(f"  {clock:<9} {direction:<7} {float(value):8.1f}  {' '.join(bases)}")

        # Port paths as a table for the integration notes
        # A star marks a path that starts or ends at a macro, whose figure
        # rests on the macros' typical view.
        runs = list(timing)
        labels = []
        for clock in CLOCKS:
            for kind in ("input", "output"):
                for check in ("setup", "hold"):
                    labels.append((f"{clock} {kind} {check}", lambda entry, key=f"{clock} {kind} {check}": entry["ports"].get(key)))
        for key, label in (("macro_input", "macro inputs"), ("macro_output", "macro outputs")):
            for check in ("setup", "hold"):
                labels.append((f"{label} {check}", lambda entry, key=f"{key} {check}": entry["worst"].get(key)))
        for check in ("setup", "hold"):
            labels.append((f"all paths {check}", lambda entry, check=check: entry["worst"].get(check)))

        def cell(path):
            if not path:
                return "-"
            return f"{path['slack']:+.1f}" + ("*" if path["macro"] else "")

        width = max(len(label) for label, _ in labels)
        rule = " ".join(["=" * width] + ["=" * 9] * len(runs))
        lines.append("")
        lines.append(f"Worst slack of the port paths of each clock at {revision} MHz (ps), * at a macro")
        lines.append("")
        lines.append(rule)
        lines.append(" ".join([f"{'Path':<{width}}"] + [f"{name:<9}" for name in runs]).rstrip())
        lines.append(rule)
        for label, pick in labels:
            lines.append(" ".join([f"{label:<{width}}"] + [f"{cell(pick(timing[name])):<9}" for name in runs]).rstrip())
        lines.append(rule)
        lines.append("")
        for label, pick in labels:
            ends = [pick(timing[name]) for name in runs]
            ends = [f"{name} {path['start']} to {path['end']}" for name, path in zip(runs, ends) if path]
            lines.append(f"{label} worst at: {'; '.join(ends)}")

    for line in lines:
        print(line, flush=True)

    # Hold the models and the constraints to one revision
    functional = [entry for entry in timing.values() if entry["mode"] == "func"]
    periods_of_runs = [entry["periods"] for entry in functional]
    same = all(corner["revision"] == revision and corner["periods"] == periods for corner in corners) and all(
        set(found) == set(periods) and all(abs(found[clock] - periods[clock]) < 0.01 for clock in periods)
        for found in periods_of_runs)
    checks.result("revision", same and bool(functional),
                  f"models and functional constraints at {revision} MHz" if same and functional
                  else "the models and the functional constraints give different clocks")

    # Hold the corners in order
    # Every clock to output and insertion delay must shrink from the slow
    # corner to the fast one, on every output.
    order = {"SS": 0, "TT": 1, "FF": 2}
    ranked = sorted(corners, key=lambda corner: order.get(corner["corner"], 9))
    reversed_ports = []
    for slower, faster in zip(ranked, ranked[1:]):
        for port, slow in slower["outputs_by_port"].items():
            fast = faster["outputs_by_port"].get(port)
            if fast is None or not (fast["max"] < slow["max"] and fast["min"] < slow["min"]):
                reversed_ports.append(f"{port} {faster['corner']} not faster than {slower['corner']}")
        for clock in CLOCKS:
            for key in ("insertion_min", "insertion_max"):
                if not faster["clocks"][clock][key] < slower["clocks"][clock][key]:
                    reversed_ports.append(f"{clock} {key} {faster['corner']} not faster than {slower['corner']}")
    checks.result("corner order", not reversed_ports and len(ranked) > 1,
                  f"{' > '.join(corner['corner'] for corner in ranked)} on every output and tree"
                  if not reversed_ports else f"{len(reversed_ports)} faults, {reversed_ports[0]}")
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    return checks.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--reference", required=True, help="netlist written by the layout step with the DEF")

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--revision", required=True, help="clock of the revision in MHz, as in the library name")
    liberty.add_argument("--clocks", required=True, help="periods of the revision in ps, as 'clk=1176 axil_clk=2352'")
    liberty.add_argument("--cell-library", required=True, help="a standard cell library of the corner")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--sdc", required=True, help="functional constraints, for the ports held by case analysis")
    liberty.add_argument("--interface", required=True, help="interface document with the port table")
    liberty.add_argument("--sta", required=True, help="command that runs a Tcl script in the static timing analyser")
    liberty.add_argument("--log", required=True)
    liberty.add_argument("--summary", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--spef", required=True, help="path with {corner}")
    timing.add_argument("--sdc", required=True, help="path with {mode}")
    timing.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"))
    timing.add_argument("--run", action="append", required=True, help="CORNER:MODE")
    timing.add_argument("--clocks", nargs=2, action="append", required=True, metavar=("MODE", "PERIODS"),
                        help="periods of the mode in ps, as 'clk=1176 axil_clk=2352'")
    timing.add_argument("--revision", required=True)
    timing.add_argument("--sta", required=True)
    timing.add_argument("--jobs", type=int, default=1)
    timing.add_argument("--logs", required=True)
    timing.add_argument("--summary", required=True)

    writer = commands.add_parser("writer")
    writer.add_argument("file")
    writer.add_argument("--header", required=True, help="the first line that the views step writes")
    writer.add_argument("--words", required=True, help="words that the file must not hold, in any case")

    revisions = commands.add_parser("revisions")
    revisions.add_argument("folders", nargs=2, help="view folders of two revisions")

    summary = commands.add_parser("summary")
    summary.add_argument("liberty_summaries", nargs="+")
    summary.add_argument("--timing")
    summary.add_argument("--out")

    arguments = parser.parse_args()
    handler = {"gds": check_gds, "lef": check_lef, "netlist": check_netlist, "liberty": check_liberty,
               "timing": check_timing, "writer": check_writer, "revisions": check_revisions,
               "summary": summarize}[arguments.command]
    return handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
