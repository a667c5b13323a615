#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--move", metavar="LAYER/DATATYPE", help="move one shape of the top cell on this layer")
    parser.add_argument("--by", type=int, default=72, help="distance in database units, along x")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # The copy is written anew either way, with new time stamps and the writer's own order
    if args.move:
        layer, datatype = (int(value) for value in args.move.split("/"))
        index = layout.find_layer(layer, datatype)
        shape = next(iter(top.shapes(index).each()), None) if index is not None else None
        if shape is None:
            print(f"rewrite_gds: the top cell has no shape on {args.move}")
            return 1
        before = str(shape)
        shape.transform(kdb.Trans(args.by, 0))
        print(f"moved on {args.move}: {before} -> {shape}")
    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
