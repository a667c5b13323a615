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


def tech_via_cuts(path, cut_layers):
    """Cut rectangles of the technology LEF's fixed vias, by via name, on the given cut layers."""
    cuts = {}
    via = layer = None
    for line in read_lines(path):
        match = re.match(r"^VIA\s+(\S+)", line)
        if match:
            via, layer = match.group(1), None
            continue
        if re.match(r"^END\s+", line):
            via = None
            continue
        match = LAYER.match(line)
        if via and match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if via and match and layer in cut_layers:
            cuts.setdefault(via, []).append((layer, tuple(float(value) for value in match.groups())))
    return cuts


def def_via_cuts(lines, units, cut_layers):
    """Cut extents of the DEF's generated vias, as one rectangle over each via's array of cuts."""
    cuts = {}
    inside = False
    for line in lines:
        if re.match(r"^VIAS\b", line):
            inside = True
            continue
        if re.match(r"^END VIAS", line):
            break
        match = re.match(r"^\s*-\s+(\S+)\s+(.*)", line) if inside else None
        if not match:
            continue
        fields = match.group(2)
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", fields)
        if rects:
            cuts[match.group(1)] = [(layer, tuple(int(value) / units for value in corners))
                                    for layer, *corners in rects if layer in cut_layers]
            continue
        layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", fields)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", fields)
        if not layers or not size:
            raise ValueError(f"generated via {match.group(1)} has no cut size or layers")
        if layers.group(1) not in cut_layers:
            continue
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", fields)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", fields)
        origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", fields)
        rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
        space_x, space_y = (int(value) for value in spacing.groups()) if spacing else (0, 0)
        width = columns * int(size.group(1)) + (columns - 1) * space_x
        height = rows * int(size.group(2)) + (rows - 1) * space_y
        offset_x, offset_y = (int(value) for value in origin.groups()) if origin else (0, 0)
        cuts[match.group(1)] = [(layers.group(1), ((offset_x - width / 2) / units, (offset_y - height / 2) / units,
                                                   (offset_x + width / 2) / units, (offset_y + height / 2) / units))]
    return cuts


def band_via_cuts(def_path, tech_lef, cut_layers, south_edge, north_edge):
    """Every via cut of the layout's routing, power grid included, that reaches into the band."""
    lines = read_lines(def_path)
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    cuts = tech_via_cuts(tech_lef, cut_layers)
    cuts.update(def_via_cuts(lines, units, cut_layers))
    found = []
    inside = False
    for line in lines:
        if re.match(r"^(SPECIALNETS|NETS)\b", line):
            inside = True
            continue
        if re.match(r"^END (SPECIALNETS|NETS)", line):
            inside = False
            continue
        if not inside:
            continue
        x = y = None
        for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+)", line):
            if token.group(3) is None:
                x = x if token.group(1) == "*" else int(token.group(1))
                y = y if token.group(2) == "*" else int(token.group(2))
                continue
            name = token.group(3)
            if name in ("NEW", "ROUTED", "FIXED", "COVER"):
                x = y = None
            if name not in cuts or x is None:
                continue
            for layer, rect in cuts[name]:
                placed = (x / units + rect[0], y / units + rect[1], x / units + rect[2], y / units + rect[3])
                if placed[1] < south_edge or placed[3] > north_edge:
                    found.append((layer, placed))
    return found


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("closed", help="abstract with every used layer closed over the die")
    parser.add_argument("shapes", help="abstract of the same layout with its real shapes")
    parser.add_argument("output")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--band", type=float, required=True, help="um opened at the north and south edges")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for its via cuts in the band")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the fixed vias")
    parser.add_argument("--cut-layers", nargs="+", required=True, help="cut layers between the opened layers")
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
    # The closed abstract has no cut layers, and the top's vias onto the band's wires must keep their
    # spacing to the layout's own cuts there, so each cut that reaches into the band stands as an
    # obstruction of its layer.
    cuts = band_via_cuts(args.def_path, args.tech_lef, set(args.cut_layers), south_edge, north_edge)
    for cut_layer in args.cut_layers:
        output.append(f"    LAYER {cut_layer} ;")
        output.extend(f"     RECT  {r[0]:.4f} {r[1]:.4f} {r[2]:.4f} {r[3]:.4f} ;" for layer, r in cuts if layer == cut_layer)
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
    counts += ", " + ", ".join(f"{layer} {sum(1 for cut, _ in cuts if cut == layer)} cuts" for layer in args.cut_layers)
    print(f"abstract_edges: opened {args.band} um at the north and south edges on {' '.join(args.layers)}; "
          f"band shapes {counts}; {blocked} of {len(pins)} signal pins under a shape of their own layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
