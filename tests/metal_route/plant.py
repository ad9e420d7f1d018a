#!/usr/bin/env python3
"""Plant faults in copies of a routed layout for the metal route's checks."""

import re
import sys


def entries(lines, section):
    """Yield (name, first, last) line indices of each entry of a DEF section."""
    inside = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            return
        if not inside:
            continue
        if start is None and re.match(r"\s*-\s+\S+", line):
            start = index
        if start is not None and re.search(r";\s*$", line):
            yield lines[start].split()[1], start, index
            start = None


def pin_count(lines, first, last):
    text = " ".join(lines[first:last + 1]).split("+")[0]
    return text.count("(")


def write(path, lines, note):
    with open(path, "w", newline="") as out:
        out.write("".join(lines))
    print(f"plant: {path}: {note}")


def main():
    routed, edited, changed_file, folder = sys.argv[1:5]
    with open(routed, newline="") as source:
        lines = source.readlines()
    with open(changed_file) as source:
        listed = [line.strip() for line in source if line.strip()]
    changed = set(listed)

    # Leave a new net of the edit, still without wiring, off the list
    with open(edited, newline="") as source:
        edited_lines = source.readlines()
    new_nets = [name for name, first, last in entries(edited_lines, "NETS")
                if name in changed and pin_count(edited_lines, first, last) >= 2
                and not any("+ ROUTED" in line for line in edited_lines[first:last + 1])]
    if not new_nets:
        sys.exit("plant: no changed net of two pins or more is without wiring in the edited layout")
    with open(f"{folder}/unlisted.txt", "w") as out:
        out.writelines(f"{name}\n" for name in listed if name != new_nets[0])
    print(f"plant: {folder}/unlisted.txt: the changed nets without {new_nets[0]}")

    nets = list(entries(lines, "NETS"))
    routed_changed = []
    for name, first, last in nets:
        if name not in changed:
            continue
        routing = [i for i in range(first, last + 1) if "+ ROUTED" in lines[i]]
        if routing and pin_count(lines, first, last) >= 2:
            routed_changed.append((pin_count(lines, first, last), name, first, last, routing[0]))
    routed_changed.sort(reverse=True)
    if len(routed_changed) < 2:
        sys.exit("plant: fewer than two routed changed nets of two pins or more")

    # Take the wiring off the changed net of most pins
    pins, name, first, last, routing = routed_changed[0]
    if routing == first:
        sys.exit(f"plant: {name} has its wiring on its first line")
    planted = lines[:routing - 1] + [lines[routing - 1].rstrip("\n") + " ;\n"] + lines[last + 1:]
    write(f"{folder}/unrouted.def", planted, f"{name} ({pins} pins) without wiring")

    # Take one via down to a pin off the next changed net
    pins, name, first, last, routing = routed_changed[1]
    vias = [i for i in range(routing + 1, last + 1) if re.search(r"\bVIA12\b", lines[i])]
    if not vias:
        sys.exit(f"plant: {name} has no via to a pin")
    target = vias[0]
    planted = list(lines)
    if target == last:
        planted[target - 1] = planted[target - 1].rstrip("\n") + " ;\n"
    del planted[target]
    write(f"{folder}/via.def", planted, f"{name} without '{lines[target].strip()}'")

    # Add a copy of a changed net's M4 segment half a track off
    for count, name, first, last, routing in routed_changed:
        segments = [i for i in range(routing, last) if re.search(r"M4 \( \d+ \d+ \) \( \d+ \* \)\s*$", lines[i])]
        if segments:
            index = segments[0]
            break
    else:
        sys.exit("plant: no changed net has an M4 segment along x")
    x0, y, x1 = re.search(r"M4 \( (\d+) (\d+) \) \( (\d+) \* \)", lines[index]).groups()
    planted = lines[:index + 1] + [f"      NEW M4 ( {x0} {int(y) + 18} ) ( {x1} * )\n"] + lines[index + 1:]
    write(f"{folder}/offtrack.def", planted, f"{name}: M4 ( {x0} {y} ) ( {x1} * ) copied 18 units up")

    # Move one point of a held net
    for name, first, last in nets:
        if name in changed:
            continue
        moved = [i for i in range(first, last + 1) if re.match(r"\s*NEW M\d \( \d+ \d+ \)", lines[i])]
        if moved:
            index = moved[0]
            break
    else:
        sys.exit("plant: no held net with wiring")
    planted = list(lines)
    planted[index] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 36} ", lines[index], count=1)
    write(f"{folder}/held.def", planted, f"{name}: '{lines[index].strip()}' to '{planted[index].strip()}'")

    # Move one point of a supply stripe
    stripes = [i for i, line in enumerate(lines) if "+ SHAPE STRIPE (" in line]
    if not stripes:
        sys.exit("plant: no supply stripe")
    index = stripes[0]
    planted = list(lines)
    planted[index] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 36} ", lines[index], count=1)
    write(f"{folder}/supply.def", planted, f"'{lines[index].strip()}' to '{planted[index].strip()}'")


if __name__ == "__main__":
    main()
