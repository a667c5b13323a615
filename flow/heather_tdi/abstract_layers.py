#!/usr/bin/env python3
import argparse
import re
import sys


def obstruction_span(lines, path):
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"{path} has no OBS section")
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
    return start, end


def layer_blocks(lines):
    """Each LAYER statement of an OBS section with the geometry lines under it."""
    blocks = []
    for line in lines:
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            blocks.append([match.group(1), [line]])
        elif blocks:
            blocks[-1][1].append(line)
    return blocks


def main():
    parser = argparse.ArgumentParser(description="a closed abstract with some layers taken exactly from another")
    parser.add_argument("closed", help="abstract with every used layer closed over the die")
    parser.add_argument("shapes", help="abstract of the same database with the exact shapes")
    parser.add_argument("output")
    parser.add_argument("--exact", nargs="+", required=True, help="layers taken from the exact abstract")
    args = parser.parse_args()

    with open(args.closed, encoding="utf-8") as handle:
        closed = handle.read().splitlines()
    with open(args.shapes, encoding="utf-8") as handle:
        shapes = handle.read().splitlines()

    closed_start, closed_end = obstruction_span(closed, args.closed)
    shapes_start, shapes_end = obstruction_span(shapes, args.shapes)
    kept = [block for block in layer_blocks(closed[closed_start + 1:closed_end]) if block[0] not in args.exact]
    exact = [block for block in layer_blocks(shapes[shapes_start + 1:shapes_end]) if block[0] in args.exact]

    body = [line for block in kept + exact for line in block[1]]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(closed[:closed_start + 1] + body + closed[closed_end:]) + "\n")
    for layer in args.exact:
        count = sum(1 for block in exact if block[0] == layer for line in block[1] if "RECT" in line)
        print(f"{layer}: {count} exact shapes")


if __name__ == "__main__":
    main()
