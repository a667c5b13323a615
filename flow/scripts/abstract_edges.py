#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.read().splitlines()


def section(lines, start_pattern, end_pattern):
    start = next(i for i, line in enumerate(lines) if re.match(start_pattern, line))
    end = next(i for i in range(start + 1, len(lines)) if re.match(end_pattern, lines[i]))
    return start, end


def rects_by_layer(lines):
    layer = None
    for line in lines:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match and layer:
            yield layer, tuple(float(value) for value in match.groups())


def signal_pins(lines):
    pins = []
    index = 0
    while index < len(lines):
        match = re.match(r"^\s*PIN\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        end = next(i for i in range(index, len(lines)) if re.match(rf"^\s*END\s+{re.escape(match.group(1))}\s*$", lines[i]))
        body = lines[index:end]
        if not any(re.search(r"USE\s+(POWER|GROUND)", line) for line in body):
            pins.extend(rects_by_layer(body))
        index = end + 1
    return pins


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("closed", help="abstract with every used layer closed over the die")
    parser.add_argument("shapes", help="abstract of the same layout with its real shapes")
    parser.add_argument("output")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--band", type=float, required=True, help="um opened at the north and south edges")
    args = parser.parse_args()

    closed = read_lines(args.closed)
    size = next(re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in closed if re.match(r"^\s*SIZE\s", line))
    height = float(size.group(2))
    south_edge = args.band
    north_edge = height - args.band

    shapes = read_lines(args.shapes)
    obs_start, obs_end = section(shapes, r"^\s*OBS\b", r"^\s*END\s*$")
    pins = signal_pins(shapes[:obs_start])

    # Band shapes on the opened layers, cut to the band. A shape over a signal pin on its own layer is that
    # pin's wire, and the top connects to it anyway.
    band = {layer: [] for layer in args.layers}
    for layer, rect in rects_by_layer(shapes[obs_start:obs_end]):
        if layer not in band:
            continue
        if any(pin_layer == layer and overlaps(rect, pin) for pin_layer, pin in pins):
            continue
        if rect[1] < south_edge:
            band[layer].append((rect[0], rect[1], rect[2], min(rect[3], south_edge)))
        if rect[3] > north_edge:
            band[layer].append((rect[0], max(rect[1], north_edge), rect[2], rect[3]))

    obs_start, obs_end = section(closed, r"^\s*OBS\b", r"^\s*END\s*$")
    output = closed[:obs_start + 1]
    layer = None
    opened = set()
    for line in closed[obs_start + 1:obs_end]:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            output.append(line)
            continue
        rect = RECT.match(line)
        if rect and layer in band:
            x_low, y_low, x_high, y_high = (float(value) for value in rect.groups())
            output.append(f"     RECT  {x_low:g} {max(y_low, south_edge):g} {x_high:g} {min(y_high, north_edge):g} ;")
            if layer not in opened:
                output.extend(f"     RECT  {r[0]:g} {r[1]:g} {r[2]:g} {r[3]:g} ;" for r in band[layer])
                opened.add(layer)
            continue
        output.append(line)
    output.extend(closed[obs_end:])
    missing = set(args.layers) - opened
    if missing:
        print(f"abstract_edges: {args.closed} closes no {' '.join(sorted(missing))}", file=sys.stderr)
        return 1

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(output) + "\n")

    blocked = sum(1 for pin_layer, pin in pins
                  if any(overlaps(pin, rect) for rect in band.get(pin_layer, [])))
    counts = ", ".join(f"{layer} {len(band[layer])}" for layer in args.layers)
    print(f"abstract_edges: opened {args.band} um at the north and south edges on {' '.join(args.layers)}; "
          f"band shapes {counts}; {blocked} of {len(pins)} signal pins under a shape of their own layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
