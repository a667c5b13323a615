#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the ECO's slice GDS")
    parser.add_argument("out", help="the copy to write")
    parser.add_argument("--layer", default="50/0", help="layer/datatype of the shape to move")
    parser.add_argument("--shift", type=float, default=0.144, help="move in x and in y, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise SystemExit(f"move_shape: {args.gds} has no layer {args.layer}")

    # The lowest, then leftmost, shape of the top cell itself, so that the copy is the same on every run
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        raise SystemExit(f"move_shape: the top cell {top.name} has no shape on {args.layer}")
    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left, item.bbox().right, item.bbox().top))
    box = shape.dbbox()
    step = round(args.shift / layout.dbu)
    shape.transform(db.Trans(db.Vector(step, step)))
    layout.write(args.out)
    print(f"moved: the {args.layer} shape at ({box.left:g} {box.bottom:g}) ({box.right:g} {box.top:g}) "
          f"by {args.shift:g} um in x and y, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
