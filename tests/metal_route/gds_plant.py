#!/usr/bin/env python3
"""Copy a GDS file with one shape or label of its top cell moved on each given layer."""

import sys

import klayout.db as db


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    move = db.Trans(db.Vector(400, 0))
    for key in sys.argv[3:]:
        layer, datatype = (int(part) for part in key.split("/"))
        shapes = top.shapes(layout.layer(layer, datatype))
        shape = next(iter(shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths)), None)
        if shape is None:
            shape = next(iter(shapes.each(db.Shapes.STexts)), None)
        if shape is None:
            sys.exit(f"gds_plant: {top.name} has nothing on {key}")
        before = str(shape)
        shape.transform(move)
        print(f"gds_plant: {key} {before} moved by 400 database units in x")
    layout.write(target)
    print(f"gds_plant: wrote {target}")


if __name__ == "__main__":
    main()
