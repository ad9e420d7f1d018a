#!/usr/bin/env python3
"""Frozen layout check"""

import argparse
import collections
import gzip
import os
import sys
import time

MACRO_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")
MACRO_COUNT = 10
TAP_PREFIX = "TAPCELL"
CLASSES = ("input", "outline", "pins", "macros", "taps", "power grid")

SECTIONS = ("VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
OUTLINE_STATEMENTS = ("UNITS", "DIEAREA", "TRACKS", "GCELLGRID")
IGNORED_STATEMENTS = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY",
                      "HISTORY", "COMPONENTMASKSHIFT")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")
PIN_SHAPES = ("LAYER", "POLYGON", "VIA")


class DefError(Exception):
    pass


def tokenize(text):
    return text.replace(";", " ; ").split()


def short(text, length=80):
    return text if len(text) <= length else text[:length - 3] + "..."


def groups(tokens, start):
    # Split the tokens after start at each "+" into keyword groups
    found = []
    for token in tokens[start:]:
        if token == ";":
            break
        if token == "+":
            found.append([])
        elif found:
            found[-1].append(token)
        else:
            raise DefError(f"unexpected '{token}' in '{short(' '.join(tokens))}'")
    return [group for group in found if group]


def placement(group):
    # Read PLACED ( x y ) N and its kin into status, location and orientation
    if group[0] == "UNPLACED":
        return group[0], "", ""
    if len(group) != 6 or group[1] != "(" or group[4] != ")":
        raise DefError(f"unparsed placement '{' '.join(group)}'")
    return group[0], " ".join(group[1:5]), group[5]


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.outline = collections.Counter()
        self.rows = collections.defaultdict(list)
        self.pins = collections.defaultdict(list)
        self.macros = collections.defaultdict(list)
        self.taps = collections.defaultdict(list)
        self.grid = collections.Counter()
        self.grid_nets = set()
        self.grid_names = set()
        self.vias = {}
        self.complete = set()
        self.errors = []
        self.seconds = 0.0


class Reader:
    def __init__(self, layout, stream):
        self.layout = layout
        self.lines = enumerate(stream, 1)
        self.handlers = {"VIAS": self.via, "COMPONENTS": self.component,
                         "PINS": self.pin, "SPECIALNETS": self.special_net}

    def run(self):
        layout = self.layout
        statement = []
        number = 0
        for number, line in self.lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            tokens = tokenize(text)

            # Stop at END DESIGN and enter each section, which closes the header
            if not statement and tokens[0] == "END":
                if tokens[1:] == ["DESIGN"]:
                    layout.complete.add("DESIGN")
                    self.check_required()
                    return
                raise DefError(f"line {number}: '{short(text)}' outside any section")
            if not statement and tokens[0] in SECTIONS:
                layout.complete.add("header")
                self.section(tokens, number)
                continue
            if not statement and tokens[0] == "PROPERTYDEFINITIONS":
                self.skip_to("END PROPERTYDEFINITIONS", number)
                continue
            if not statement and tokens[0] == "BEGINEXT":
                self.skip_to("ENDEXT", number)
                continue

            # Gather one header statement, which may span lines
            statement.extend(tokens)
            if statement[-1] != ";":
                continue
            self.header(statement, number)
            statement = []
        place = " inside a header statement" if statement else ""
        raise DefError(f"ends after line {number}{place}, with no END DESIGN")

    def check_required(self):
        layout = self.layout
        for keyword in ("UNITS", "DIEAREA", "TRACKS"):
            if not any(entry.startswith(keyword + " ") for entry in layout.outline):
                raise DefError(f"holds no {keyword} statement")
        if not layout.rows:
            raise DefError("holds no ROW statement")
        for keyword in REQUIRED_SECTIONS:
            if keyword not in layout.complete:
                raise DefError(f"holds no {keyword} section")

    def skip_to(self, closing, start):
        for number, line in self.lines:
            if line.strip() == closing:
                return
        raise DefError(f"ends inside the block opened at line {start}, with no {closing}")

    def header(self, tokens, number):
        keyword = tokens[0]
        body = " ".join(tokens[:-1])
        if keyword == "DESIGN":
            self.layout.design = tokens[1]
        elif keyword == "ROW":
            if len(tokens) < 7:
                raise DefError(f"line {number}: unparsed row '{short(body)}'")
            self.layout.rows[tokens[1]].append((("site", tokens[2]), ("origin", f"( {tokens[3]} {tokens[4]} )"),
                                                ("orientation", tokens[5]), ("repeat", " ".join(tokens[6:-1]))))
        elif keyword in OUTLINE_STATEMENTS:
            self.layout.outline[body] += 1
        elif keyword not in IGNORED_STATEMENTS:
            raise DefError(f"line {number}: unparsed statement '{short(body)}'")

    def section(self, tokens, start):
        keyword = tokens[0]
        if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
            raise DefError(f"line {start}: unparsed section start '{' '.join(tokens)}'")
        declared = int(tokens[1])
        handle = self.handlers.get(keyword)
        count = 0
        open_statement = False
        parts = []
        for number, line in self.lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not open_statement:
                if text.startswith("END"):
                    if text.split() != ["END", keyword]:
                        raise DefError(f"line {number}: '{short(text)}' inside {keyword}")
                    break
                if not text.startswith("-"):
                    raise DefError(f"line {number}: unparsed line in {keyword}: '{short(text)}'")
                count += 1
            open_statement = not text.endswith(";")
            if handle is None:
                continue
            parts.append(text)
            if not open_statement:
                try:
                    handle(tokenize(" ".join(parts)), number)
                except (IndexError, ValueError):
                    raise DefError(f"line {number}: unparsed statement in {keyword}") from None
                parts = []
        else:
            raise DefError(f"ends inside {keyword} after {count} of its {declared} statements, "
                           f"with no END {keyword}")
        if count != declared:
            raise DefError(f"{keyword} declares {declared} statements and holds {count}")
        self.layout.complete.add(keyword)

    def via(self, tokens, number):
        self.layout.vias[tokens[1]] = " ".join(tokens[2:-1])

    def component(self, tokens, number):
        master = tokens[2]
        if master in MACRO_MASTERS:
            kind = self.layout.macros
        elif master.startswith(TAP_PREFIX):
            kind = self.layout.taps
        else:
            return
        status = location = orientation = ""
        others = []
        try:
            for group in groups(tokens, 3):
                if group[0] in PLACEMENTS:
                    status, location, orientation = placement(group)
                else:
                    others.append(" ".join(group))
        except DefError as error:
            raise DefError(f"line {number}: component {tokens[1]}: {error}")
        kind[tokens[1]].append((("master", master), ("status", status), ("location", location),
                                ("orientation", orientation), ("attributes", " ".join(sorted(others)))))

    def pin(self, tokens, number):
        attributes = {}
        ports = []
        try:
            for group in groups(tokens, 2):
                keyword = group[0]
                if keyword == "PORT":
                    ports.append([[], ""])
                elif keyword in PIN_SHAPES or keyword in PLACEMENTS:
                    # A pin without PORT has one port of its own
                    if not ports:
                        ports.append([[], ""])
                    if keyword in PIN_SHAPES:
                        ports[-1][0].append(" ".join(group))
                    else:
                        ports[-1][1] = " ".join(placement(group))
                else:
                    attributes[keyword] = " ".join(group[1:])
        except DefError as error:
            raise DefError(f"line {number}: pin {tokens[1]}: {error}")
        special = "SPECIAL" if attributes.pop("SPECIAL", None) is not None else ""
        record = [("net", attributes.pop("NET", "")), ("direction", attributes.pop("DIRECTION", "")),
                  ("use", attributes.pop("USE", "")), ("special", special),
                  ("attributes", " ".join(sorted(f"{key} {value}".strip() for key, value in attributes.items())))]
        ports = sorted((place, tuple(sorted(shapes))) for shapes, place in ports)
        for index, (place, shapes) in enumerate(ports, 1):
            label = "" if len(ports) == 1 else f"port {index} "
            record.append((label + "placement", place))
            record.append((label + "shapes", shapes))
        self.layout.pins[tokens[1]].append(tuple(record))

    def special_net(self, tokens, number):
        try:
            self.read_special_net(tokens)
        except DefError as error:
            raise DefError(f"line {number}: special net {tokens[1]}: {error}")
        except (ValueError, IndexError):
            raise DefError(f"line {number}: special net {tokens[1]} is not parsed to its end") from None

    def read_special_net(self, tokens):
        name = tokens[1]
        grid = self.layout.grid
        self.layout.grid_nets.add(name)
        index = 2

        # Read the connections
        header = []
        while tokens[index] == "(":
            close = tokens.index(")", index)
            header.append(" ".join(tokens[index:close + 1]))
            index = close + 1

        # Read the wiring and the attributes
        kind = None
        while tokens[index] != ";":
            token = tokens[index]
            if token == "NEW" and kind:
                index = self.segment(tokens, index + 1, f"{name} {kind}")
            elif token != "+":
                raise DefError(f"unexpected '{token}'")
            elif tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                kind = tokens[index + 1]
                index = self.segment(tokens, index + 2, f"{name} {kind}")
            elif tokens[index + 1] == "SHIELD":
                kind = f"SHIELD {tokens[index + 2]}"
                index = self.segment(tokens, index + 3, f"{name} {kind}")
            else:
                end = index + 1
                while tokens[end] not in ("+", ";"):
                    end += 1
                text = " ".join(tokens[index + 1:end])
                if tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
                    grid[f"{name} {text}"] += 1
                    self.layout.grid_names.update(tokens[index + 2:end])
                else:
                    header.append("+ " + text)
                kind = None
                index = end
        grid[f"{name} net " + " ".join(header)] += 1

    def segment(self, tokens, index, prefix):
        # Read one wire or via: layer width [+ SHAPE s] [+ STYLE n] points and vias
        layer, width = tokens[index], tokens[index + 1]
        index += 2
        options = []
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
            options.append(tokens[index + 2])
            index += 3
        sequence = []
        x = y = None
        points = 0
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or (x is None and "*" in values[:2]):
                    raise DefError(f"unparsed point '( {' '.join(values)} )'")
                x = x if values[0] == "*" else values[0]
                y = y if values[1] == "*" else values[1]
                sequence.append(" ".join(["(", x, y] + values[2:] + [")"]))
                points += 1
                index = close + 1
            else:
                sequence.append(token)
                self.layout.grid_names.add(token)
                index += 1
        if not sequence:
            raise DefError(f"a {layer} segment without points")

        # A wire reads the same from either end
        if points == 2 and len(sequence) == 2:
            sequence.sort()
        self.layout.grid[" ".join([prefix, layer, width] + options + sequence)] += 1
        return index


def open_def(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, encoding="latin-1")


def read_layout(path):
    layout = Layout(path)
    started = time.monotonic()
    try:
        with open_def(path) as stream:
            Reader(layout, stream).run()
    except OSError as error:
        layout.errors.append(f"can't be read ({error.strerror or error})")
    except (DefError, EOFError) as error:
        layout.errors.append(str(error))
    layout.seconds = time.monotonic() - started
    return layout


def describe(record):
    return " ".join(value for _, value in record if isinstance(value, str) and value)


def describe_change(before, after):
    # Name each field that differs between two records
    before, after = dict(before), dict(after)
    changes = []
    for field in list(before) + [field for field in after if field not in before]:
        old, new = before.get(field, ""), after.get(field, "")
        if old == new:
            continue
        if isinstance(old, tuple) or isinstance(new, tuple):
            removed = list((collections.Counter(old or ()) - collections.Counter(new or ())).elements())
            added = list((collections.Counter(new or ()) - collections.Counter(old or ())).elements())
            if len(removed) == 1 and len(added) == 1:
                changes.append(f"{field} {removed[0]} -> {added[0]}")
            else:
                text = f"{field}: {len(removed)} removed, {len(added)} added"
                if removed:
                    text += f", such as {removed[0]} removed"
                if added:
                    text += f", such as {added[0]} added"
                changes.append(text)
        else:
            changes.append(f"{field} {old or 'none'} -> {new or 'none'}")
    return ", ".join(changes)


def compare_keyed(start, layout, noun):
    messages = []
    for name in sorted(start.keys() | layout.keys()):
        before, after = start.get(name, []), layout.get(name, [])
        if collections.Counter(before) == collections.Counter(after):
            continue
        if not after:
            messages.append(f"{noun} {name} ({describe(before[0])}) is missing from the layout")
        elif not before:
            messages.append(f"{noun} {name} ({describe(after[0])}) is new in the layout")
        elif len(before) == 1 and len(after) == 1:
            messages.append(f"{noun} {name}: {describe_change(before[0], after[0])}")
        else:
            messages.append(f"{noun} {name} is given {len(before)} times in the start and "
                            f"{len(after)} times in the layout, with different content")
    return messages


def compare_counted(start, layout):
    messages = []
    for entry, count in sorted((start - layout).items()):
        messages.append(f"only in the start: {entry}" + (f" (x{count})" if count > 1 else ""))
    for entry, count in sorted((layout - start).items()):
        messages.append(f"only in the layout: {entry}" + (f" (x{count})" if count > 1 else ""))
    return messages


def check_input(start, layout):
    messages = [f"{role}: {error}" for role, side in (("start", start), ("layout", layout))
                for error in side.errors]
    if not messages:
        if os.path.samefile(start.path, layout.path):
            messages.append("the start and the layout are the same file")
        elif start.design != layout.design:
            messages.append(f"the start holds design {start.design} and the layout {layout.design}")
    summary = f"both DEFs read to END DESIGN, design {start.design}"
    if messages:
        summary = "the DEFs can't be compared in full"
    return messages, summary


def check_outline(start, layout):
    messages = compare_counted(start.outline, layout.outline)
    messages += compare_keyed(start.rows, layout.rows, "row")
    count = collections.Counter(entry.split()[0] for entry in start.outline.elements())
    summary = (f"UNITS, DIEAREA, {sum(len(rows) for rows in start.rows.values())} rows, "
               f"{count['TRACKS']} TRACKS and {count['GCELLGRID']} GCELLGRID lines")
    return messages, summary


def check_pins(start, layout):
    messages = compare_keyed(start.pins, layout.pins, "pin")
    if not start.pins:
        messages.append("the start holds no pins")
    return messages, f"{len(start.pins)} pins"


def check_macros(start, layout):
    messages = []
    for role, side in (("start", start), ("layout", layout)):
        count = sum(len(records) for records in side.macros.values())
        if count != MACRO_COUNT:
            messages.append(f"the {role} holds {count} macros, not {MACRO_COUNT}")
    messages += compare_keyed(start.macros, layout.macros, "macro")
    return messages, f"{len(start.macros)} macros"


def check_taps(start, layout):
    messages = compare_keyed(start.taps, layout.taps, "tap cell")
    if not start.taps:
        messages.append(f"the start holds no {TAP_PREFIX}* cells")
    return messages, f"{len(start.taps)} tap cells"


def check_grid(start, layout):
    messages = []
    for role, side in (("start", start), ("layout", layout)):
        for net in ("VDD", "VSS"):
            if net not in side.grid_nets:
                messages.append(f"the {role} has no special net {net}")
    messages += compare_counted(start.grid, layout.grid)

    # A via of the grid must keep its definition as well as its name
    used = (start.grid_names | layout.grid_names) & (start.vias.keys() | layout.vias.keys())
    for name in sorted(used):
        before, after = start.vias.get(name), layout.vias.get(name)
        if before != after:
            messages.append(f"via {name} is defined as '{before or 'nothing'}' in the start "
                            f"and as '{after or 'nothing'}' in the layout")
    nets = " and ".join(sorted(start.grid_nets)) or "no net"
    return messages, f"{sum(start.grid.values()):,} entries on {nets}, {len(used)} via definitions"


CHECKS = {"outline": (check_outline, "header"), "pins": (check_pins, "PINS"),
          "macros": (check_macros, "COMPONENTS"), "taps": (check_taps, "COMPONENTS"),
          "power grid": (check_grid, "SPECIALNETS")}


def report(name, passed, summary, messages, limit):
    width = max(len(label) for label in CLASSES)
    count = len(messages)
    status = "PASS" if passed else "FAIL"
    if count:
        summary += f", {count} difference{'s' if count > 1 else ''}"
    print(f"frozen check: {name:<{width}}  {status}  {summary}")
    for message in messages[:limit]:
        print(f"frozen check: {name}: {message}")
    if count > limit:
        print(f"frozen check: {name}: ... and {count - limit} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--layout", required=True, help="routed DEF of the ECO")
    parser.add_argument("--limit", type=int, default=20, help="differences shown in each class")
    options = parser.parse_args()
    started = time.monotonic()

    # Read both layouts
    sides = {}
    for role in ("start", "layout"):
        path = getattr(options, role)
        side = sides[role] = read_layout(path)
        size = f"{os.path.getsize(path) / 1e6:.1f} MB" if os.path.isfile(path) else "missing"
        print(f"frozen check: read {role:<6} {path} ({size}) in {side.seconds:.1f} s")
    start, layout = sides["start"], sides["layout"]

    # Compare each class
    failed = []
    messages, summary = check_input(start, layout)
    report("input", not messages, summary, messages, options.limit)
    if messages:
        failed.append("input")
    for name, (check, section) in CHECKS.items():
        missing = [role for role, side in sides.items() if section not in side.complete]
        if missing:
            report(name, False, f"not compared, the {section} of the {' and the '.join(missing)} "
                   "was not read in full", [], options.limit)
            failed.append(name)
            continue
        messages, summary = check(start, layout)
        report(name, not messages, summary, messages, options.limit)
        if messages:
            failed.append(name)

    took = time.monotonic() - started
    if failed:
        print(f"frozen check: FAIL in {took:.1f} s, differs in {', '.join(failed)}")
        return 1
    print(f"frozen check: PASS in {took:.1f} s, every frozen class of the start is kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
