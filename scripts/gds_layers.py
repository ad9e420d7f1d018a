#!/usr/bin/env python3
"""Compare two GDS files layer by layer."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYER_FILES = [
    os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyp"),
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp"),
    "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp",
]


def layer_names(path):
    """Map (layer, datatype) to the names of a KLayout layer properties file.

    Layers that it leaves unnamed take their name from the layer map of the
    technology file beside it, where there is one.
    """
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    technology = os.path.splitext(path)[0] + ".lyt"
    if os.path.isfile(technology):
        with open(technology) as source:
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", source.read()):
                names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def layer_xor(first, first_top, first_layer, second, second_top, second_layer, tile, threads):
    """XOR the flattened polygons of one layer in tiles; return the difference."""
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    empty = db.Layout()
    empty.dbu = first.dbu
    empty_top = empty.create_cell("EMPTY")
    empty_layer = empty.layer(0, 0)
    if first_layer is None:
        processor.input("a", empty, empty_top.cell_index(), empty_layer)
    else:
        processor.input("a", first, first_top.cell_index(), first_layer)
    if second_layer is None:
        processor.input("b", empty, empty_top.cell_index(), empty_layer)
    else:
        processor.input("b", second, second_top.cell_index(), second_layer)
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute("layer xor")
    difference.merge()
    return difference


def layer_texts(layout, top, layer):
    """Count the flattened labels of one layer by string and place."""
    texts = collections.Counter()
    if layer is None:
        return texts
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--layer-file", help="KLayout layer properties file for the names (default: the kit's asap7.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in microns")
    parser.add_argument("--frozen", default="",
                        help="names of layers that must not change, such as M5,V4 (all datatypes of each); "
                             "without it every layer must stay equal for exit 0")
    args = parser.parse_args()

    # Read the layer names
    names = {}
    layer_file = args.layer_file or next((path for path in KIT_LAYER_FILES if os.path.isfile(path)), None)
    if layer_file:
        names = layer_names(layer_file)
        print(f"gds_layers: {len(names)} layer names from {layer_file}")
    else:
        print("gds_layers: no layer file of the kit found, layers are given by number")

    # Read both layouts
    try:
        start = time.time()
        first, first_top = read_layout(args.first, args.top)
        second, second_top = read_layout(args.second, args.top)
    except Exception as error:
        print(f"gds_layers: ERROR reading: {error}", file=sys.stderr)
        return 2
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"gds_layers: ERROR database units differ ({first.dbu} and {second.dbu})", file=sys.stderr)
        return 2
    print(f"gds_layers: read {args.first} ({first_top.name}) and {args.second} ({second_top.name}) "
          f"in {time.time() - start:.1f} s")

    # Compare each layer of either file
    def layer_map(layout):
        return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                for index in layout.layer_indexes()}

    first_layers = layer_map(first)
    second_layers = layer_map(second)
    frozen = {name.strip() for name in args.frozen.split(",") if name.strip()}
    unknown = frozen - {name.split(" ")[0] for name in names.values()}
    if unknown:
        print(f"gds_layers: ERROR no layer of the names {', '.join(sorted(unknown))} is known", file=sys.stderr)
        return 2
    changed = []
    for key in sorted(set(first_layers) | set(second_layers)):
        start = time.time()
        name = names.get(key, "")
        first_layer = first_layers.get(key)
        second_layer = second_layers.get(key)
        difference = layer_xor(first, first_top, first_layer, second, second_top, second_layer,
                               args.tile, args.threads)
        first_texts = layer_texts(first, first_top, first_layer)
        second_texts = layer_texts(second, second_top, second_layer)
        text_changes = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
        notes = []
        if not difference.is_empty():
            notes.append(f"XOR {difference.area() * first.dbu ** 2:.4f} um2 in {difference.count()} polygons")
        if text_changes:
            notes.append(f"{text_changes} labels differ")
        if notes and (first_layer is None or second_layer is None):
            notes.append(f"only in the {'second' if first_layer is None else 'first'} file")
        state = "changed" if notes else "equal"
        print(f"{key[0]:>4}/{key[1]:<4} {name:<20} {state:<8} {', '.join(notes)}  ({time.time() - start:.1f} s)",
              flush=True)
        if notes:
            changed.append((key, name))

    # Sum up
    label = ", ".join(f"{name or 'unnamed'} {key[0]}/{key[1]}" for key, name in changed)
    print(f"gds_layers: {len(first_layers.keys() | second_layers.keys())} layers compared, {len(changed)} changed"
          + (f": {label}" if changed else ""))
    if frozen:
        broken = [(key, name) for key, name in changed if name.split(" ")[0] in frozen]
        if broken:
            print("gds_layers: FAIL, frozen layers changed: "
                  + ", ".join(f"{name} {key[0]}/{key[1]}" for key, name in broken))
            return 1
        print(f"gds_layers: PASS, no change on {', '.join(sorted(frozen))}")
        return 0
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
