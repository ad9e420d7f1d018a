#!/usr/bin/env python3
"""Route changed port nets below their pin layer and keep their wiring above it"""
import argparse
import json
import re
import sys

# Half the longer side of a via's landing, in database units: a piece of
# wire no longer than this, past the via, lies inside the landing
LANDING_NM = 23

parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="step", required=True)
prepare = sub.add_parser("prepare", help="move the pins of changed port nets to the landing of their kept via")
prepare.add_argument("--def", dest="def_file", required=True, help="edited layout")
prepare.add_argument("--nets", required=True, help="changed nets, one a line")
prepare.add_argument("--lef", required=True, help="technology LEF, for its vias")
prepare.add_argument("--top", required=True, help="top routing layer of the route, such as M4")
prepare.add_argument("--out", required=True, help="layout for the route")
prepare.add_argument("--kept", required=True, help="wiring kept above the top layer, JSON")
restore = sub.add_parser("restore", help="put the pins back and splice the kept wiring in")
restore.add_argument("--routed", required=True, help="layout from the route")
restore.add_argument("--def", dest="def_file", required=True, help="edited layout, whose pins are put back")
restore.add_argument("--kept", required=True)
restore.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"port-landing: FAIL, {message}")


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    """Split a section body into its statements, each from '-' to ';'"""
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)[ \t]*\n", body, re.M | re.S):
        found[match.group(1)] = match
    return found


# Routing layers of each via, and its box on each metal layer
def read_vias(lef_text, def_text):
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef_text, re.M | re.S):
        boxes = {}
        for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([-0-9. ]+) ;", body):
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in rect.split())
            boxes[layer] = (x0, y0, x1, y1)
        vias[name] = boxes
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(def_text, "VIAS").group(1), re.M):
        boxes = {}
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            boxes.setdefault(layer, (int(x0), int(y0), int(x1), int(y1)))
        vias[name] = boxes if boxes else None
    return vias


# End the routed wiring exactly at each kept via
# The router ends its wire somewhere on the landing, but a wire that passes
# a via without a vertex there, or stops just past it, is a dead end to the
# router's own wiring check. Each wire segment on the via's layer that
# covers the via is cut there, and a piece that the landing covers is left
# out, unless the landing covers the whole segment.
def meet_vias(lines, upper):
    vias = []
    for line in upper:
        match = re.match(r"\s*NEW (\S+) \( (-?\d+) (-?\d+) \) (\S+)\s*$", line)
        if match:
            vias.append((match.group(1), int(match.group(2)), int(match.group(3))))
    result = []
    for line in lines:
        match = re.match(r"(\s*(?:\+ ROUTED|NEW) )(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$", line)
        if not match:
            result.append(line)
            continue
        prefix, layer = match.group(1), match.group(2)
        x1, y1 = int(match.group(3)), int(match.group(4))
        x2 = x1 if match.group(5) == "*" else int(match.group(5))
        y2 = y1 if match.group(6) == "*" else int(match.group(6))
        cut = None
        for via_layer, vx, vy in vias:
            if via_layer == layer and min(x1, x2) <= vx <= max(x1, x2) and min(y1, y2) <= vy <= max(y1, y2) \
                    and (vx in (x1, x2) or vy in (y1, y2)) and (x1 == x2 or y1 == y2):
                cut = (vx, vy)
        if cut is None:
            result.append(line)
            continue
        pieces = [((x1, y1), cut), (cut, (x2, y2))]
        kept_pieces = [piece for piece in pieces if abs(piece[0][0] - piece[1][0]) + abs(piece[0][1] - piece[1][1]) > LANDING_NM]
        if not kept_pieces:
            kept_pieces = [max(pieces, key=lambda piece: abs(piece[0][0] - piece[1][0]) + abs(piece[0][1] - piece[1][1]))]
        for index, ((ax, ay), (bx, by)) in enumerate(kept_pieces):
            head = prefix if index == 0 else prefix.replace("+ ROUTED", "NEW")
            end = f"( {bx} * )" if ay == by else f"( * {by} )"
            result.append(f"{head}{layer} ( {ax} {ay} ) {end}")
        print(f"port-landing: wire {x1},{y1} to {x2},{y2} on {layer} cut at the via {cut[0]},{cut[1]}")
    return result


# Lines of a NETS entry, one wire segment or via each
def wiring_lines(text):
    lines = []
    for line in text.split("\n"):
        if re.match(r"\s*(\+ ROUTED|NEW) ", line):
            lines.append(line.rstrip().rstrip(";").rstrip())
    return lines


if args.step == "prepare":
    text = open(args.def_file).read()
    vias = read_vias(open(args.lef).read(), text)
    top = level(args.top)
    changed = {line.strip() for line in open(args.nets) if line.strip()}
    pins_match = section(text, "PINS")
    pins = entries(pins_match.group(1))
    nets = entries(section(text, "NETS").group(1))
    kept = {}
    additions = {}
    for name in sorted(changed):
        if name not in nets:
            fail(f"changed net {name} is not in the layout")
        entry = nets[name].group(0)
        if "( PIN " not in entry:
            continue
        upper = []
        landings = []
        for line in wiring_lines(entry):
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)", line)
            layer_level = level(match.group(1))
            via = re.search(r"\) (\S+)\s*$", line)
            via_name = via.group(1) if via and via.group(1) not in ("*",) and not via.group(1).isdigit() else None
            if layer_level is not None and layer_level > top:
                upper.append(re.sub(r"^\s*\+ ROUTED ", "      NEW ", line))
            elif layer_level == top and via_name:
                boxes = vias.get(via_name)
                if boxes is None:
                    fail(f"via {via_name} of {name} has no boxes to read")
                if any(level(layer) and level(layer) > top for layer in boxes):
                    upper.append(re.sub(r"^\s*\+ ROUTED ", "      NEW ", line))
                    landings.append((int(match.group(2)), int(match.group(3)), boxes[args.top]))
        if not upper:
            continue
        if not landings:
            fail(f"{name} has wiring above {args.top} but no via down to it")
        pin_names = re.findall(r"\( PIN (\S+) \)", entry)
        if len(pin_names) != 1 or pin_names[0] not in pins:
            fail(f"{name} has {len(pin_names)} pins")
        kept[name] = upper
        additions[pin_names[0]] = landings
        print(f"port-landing: {name} keeps {len(upper)} lines above {args.top}, "
              f"landing at {', '.join(f'({x} {y})' for x, y, _ in landings)}")
    if not kept:
        print(f"port-landing: no changed net reaches its pin above {args.top}, so the pins stay")

    # Move each pin to the landing of its kept via on the top layer
    # The router wires one pin shape of a port, so the landing replaces the
    # pin for the route, and the edited layout's pin is put back after.
    body = pins_match.group(1)
    for pin, landings in sorted(additions.items(), key=lambda item: -pins[item[0]].start()):
        if len(landings) != 1:
            fail(f"pin {pin} has {len(landings)} vias down to {args.top}")
        match = pins[pin]
        statement = match.group(0)
        header = re.match(r"(\s*- \S+ [^\n]*?)\s*(\n|\+ PORT|\+ LAYER)", statement)
        if not header or "+ FIXED" not in statement and "+ PLACED" not in statement:
            fail(f"the statement of pin {pin} is not one that this script reads")
        x, y, (x0, y0, x1, y1) = landings[0]
        statement = (f"{header.group(1)}\n      + PORT\n        + LAYER {args.top} ( {x0} {y0} ) ( {x1} {y1} )\n"
                     f"        + FIXED ( {x} {y} ) N ;\n")
        body = body[:match.start()] + statement + body[match.end():]
    out = text[:pins_match.start(1)] + body + text[pins_match.end(1):]
    open(args.out, "w").write(out)
    json.dump(kept, open(args.kept, "w"), indent=1)
    print(f"port-landing: {len(kept)} nets routed to landing pins on {args.top}")

else:
    routed = open(args.routed).read()
    original = open(args.def_file).read()
    kept = json.load(open(args.kept))

    # Put back the pins of the edited layout
    routed_pins = section(routed, "PINS")
    routed = routed[:routed_pins.start(1)] + section(original, "PINS").group(1) + routed[routed_pins.end(1):]

    # Append the kept wiring to each net's entry
    nets_match = section(routed, "NETS")
    body = nets_match.group(1)
    nets = entries(body)
    for name, upper in sorted(kept.items(), key=lambda item: -nets[item[0]].start() if item[0] in nets else 0):
        if name not in nets:
            fail(f"{name} is not in the routed layout")
        match = nets[name]
        statement = match.group(0).rstrip()
        if "+ ROUTED" not in statement:
            fail(f"{name} has no wiring in the routed layout")
        statement = "\n".join(meet_vias(statement[:-1].rstrip().split("\n"), upper)) + "\n" + "\n".join(upper) + " ;\n"
        body = body[:match.start()] + statement + body[match.end():]
        print(f"port-landing: {name} gets back {len(upper)} lines of its wiring above the route")
    routed = routed[:nets_match.start(1)] + body + routed[nets_match.end(1):]
    open(args.out, "w").write(routed)
