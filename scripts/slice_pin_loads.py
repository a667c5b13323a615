#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import re
import sys

NETS = ("VDD", "VSS")
PIN_LAYER = "M6"
STRAP_LAYER = "M5"
VIA_CUT = "V5"
BLOCK = "tdi_slice"


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}") from None


# LEF READING

def master_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def via_layers(paths):
    layers = {}
    for path in paths:
        for match in re.finditer(r"^\s*VIA (\S+).*?^\s*END \1\b", read_text(path), re.M | re.S):
            layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M))
    return layers


def abstract_pins(path):
    """Supply pin rectangles of the block abstract, in microns, and its size."""
    text = read_text(path)
    macro = re.search(rf"^MACRO {BLOCK}\b(.*?)^END {BLOCK}\b", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path} has no MACRO {BLOCK}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", macro.group(1), re.M)
    if not size:
        raise InputError(f"{path}: {BLOCK} has no SIZE")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise InputError(f"{path}: {BLOCK} has ORIGIN {origin.group(1)} {origin.group(2)}, not 0 0")
    pins = {}
    for net in NETS:
        block = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", macro.group(1), re.M | re.S)
        if not block:
            raise InputError(f"{path}: {BLOCK} has no pin {net}")
        rects = []
        others = {}
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"], ["VIA"]):
                if layer != PIN_LAYER:
                    others[layer] = others.get(layer, 0) + 1
                elif words[0] != "RECT":
                    raise InputError(f"{path}: pin {net} has a {words[0]} on {PIN_LAYER}, only rectangles are modelled")
                else:
                    rects.append(tuple(float(value) for value in words[1:5]))
        if not rects:
            raise InputError(f"{path}: pin {net} has no {PIN_LAYER} rectangle")
        pins[net] = rects
        # The rail ends that the abstract also lists, 18 nm squares on the slice edges, are left out:
        # the slice draws its current over its M6 pins alone.
        for other, count in sorted(others.items()):
            print(f"LOADS {net}: {count} pin shapes on {other} left out")
    return (float(size.group(1)), float(size.group(2))), pins


def copy_without_supply_pins(path):
    """The abstract with its supply pins taken out, so that the block itself carries no supply node."""
    lines = read_text(path).splitlines()
    out = []
    skip = None
    for line in lines:
        words = line.split()
        if skip is None and words[:1] == ["PIN"] and len(words) > 1 and words[1] in NETS:
            skip = words[1]
            continue
        if skip is not None:
            if words == ["END", skip]:
                skip = None
            continue
        out.append(line)
    while out and out[-1].strip() in ("", "END LIBRARY"):
        out.pop()
    return out


# DEF READING

def def_units(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS")
    return int(units.group(1))


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def slice_vias(text, path, lef_via_layers):
    """The block's own M5-M6 vias on each supply net (centre and name, database units), and the DEF
    definitions of their names."""
    via_defs = {}
    via_text = {}
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias_section:
        for entry in re.split(r"^\s*- ", vias_section.group(1), flags=re.M)[1:]:
            name = entry.split()[0]
            layers = set(re.findall(r"\bLAYERS (\S+) (\S+) (\S+)", entry)[0]) if "LAYERS" in entry else \
                set(re.findall(r"\bRECT (\S+)", entry))
            via_defs[name] = layers
            via_text[name] = " ".join(entry.split()[1:])
    cut_vias = {name for name, layers in {**lef_via_layers, **via_defs}.items() if VIA_CUT in layers}
    found = {net: set() for net in NETS}
    for entry in re.split(r"^\s*- ", section(text, "SPECIALNETS", path), flags=re.M)[1:]:
        net = entry.split()[0]
        if net not in found:
            continue
        for match in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z]\w*)", entry):
            if match.group(3) in cut_vias:
                found[net].add((int(match.group(1)), int(match.group(2)), match.group(3)))
    for net, points in found.items():
        if not points:
            raise InputError(f"{path}: net {net} has no {VIA_CUT} via")
    return found, via_text


def slice_straps(text, path):
    """The block's own M5 straps on each supply net as (x, y0, x, y1, width), database units."""
    found = {net: [] for net in NETS}
    pattern = re.compile(rf"\b{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for entry in re.split(r"^\s*- ", section(text, "SPECIALNETS", path), flags=re.M)[1:]:
        net = entry.split()[0]
        if net not in found:
            continue
        for match in pattern.finditer(entry):
            width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found[net].append((int(x0), int(y0), int(x1), int(y1), int(width)))
        if not found[net]:
            raise InputError(f"{path}: net {net} has no {STRAP_LAYER} strap")
    return found


ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def components(text, path):
    placed = []
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if not place:
            continue
        if place.group(3) not in ORIENTS:
            raise InputError(f"{path}: component {match.group(1)} has orientation {place.group(3)}")
        placed.append((match.group(1).replace("\\", ""), match.group(2),
                       int(place.group(1)), int(place.group(2)), place.group(3)))
    return placed


# PIN PIECES

def strap_segments(rects, dbu):
    """Each supply strap of the abstract as (y0, y1, x0, x1) in dbu, overlapping rectangles joined."""
    bands = {}
    for x0, y0, x1, y1 in rects:
        box = [round(value * dbu) for value in (x0, y0, x1, y1)]
        bands.setdefault((box[1], box[3]), []).append((box[0], box[2]))
    segments = []
    for (y0, y1), spans in bands.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                segments.append((y0, y1, start, end))
                start, end = low, high
        segments.append((y0, y1, start, end))
    for y0, y1, start, end in segments:
        if end - start < y1 - y0:
            raise InputError(f"a supply strap at y = {y0 / dbu} um is not horizontal")
    return sorted(segments)


def cut_segment(segment, points):
    """Pieces (x0, x1, via) of one strap: a piece centred on each via, reaching halfway to the next one,
    and pieces with no via where a strap end lies beyond that."""
    start, end = segment[2], segment[3]
    via_xs = [x for x, _ in points]
    pieces = []
    for index, (x, y) in enumerate(points):
        low = start if index == 0 else (via_xs[index - 1] + x) // 2
        high = end if index == len(via_xs) - 1 else (x + via_xs[index + 1]) // 2
        half = min(x - low, high - x)
        if half <= 0:
            raise InputError(f"a via at x = {x} lies on the end of its strap")
        if x - half > low:
            pieces.append((low, x - half, None))
        pieces.append((x - half, x + half, (x, y)))
        if x + half < high:
            pieces.append((x + half, high, None))
    merged = []
    for piece in pieces:
        if merged and merged[-1][2] is None and piece[2] is None and merged[-1][1] == piece[0]:
            merged[-1] = (merged[-1][0], piece[1], None)
        else:
            merged.append(piece)
    return merged


def build_pieces(pins, vias, dbu):
    pieces = {}
    for net in NETS:
        segments = strap_segments(pins[net], dbu)
        on_strap = {segment: [] for segment in segments}
        for x, y, _ in sorted(vias[net]):
            home = [segment for segment in segments
                    if segment[0] <= y <= segment[1] and segment[2] <= x <= segment[3]]
            if not home:
                raise InputError(f"the {VIA_CUT} via of {net} at ({x / dbu}, {y / dbu}) lies on no {PIN_LAYER} pin")
            on_strap[home[0]].append((x, y))
        net_pieces = []
        for number, segment in enumerate(segments):
            if not on_strap[segment]:
                net_pieces.append((number, segment[0], segment[1], segment[2], segment[3], None))
                continue
            for x0, x1, via in cut_segment(segment, sorted(on_strap[segment])):
                net_pieces.append((number, segment[0], segment[1], x0, x1, via))
        pieces[net] = net_pieces
    return pieces


# POWER SHARING
# A cell's current runs along its rails to the nearest M5 strap of each net and up that strap to the
# nearest M6 strap, so it enters the pin at the via nearest to the cell. A register file or any other
# instance that covers vias spreads its power evenly over the vias under it, since its own M4 pins cross
# every strap over it.

def read_table(path, replace):
    try:
        with open(path, encoding="utf-8", newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
            if missing:
                raise InputError(f"{path} has no column {', '.join(sorted(missing))}")
            rows = []
            for number, row in enumerate(reader, start=2):
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    raise InputError(f"{path} line {number}: total_w '{row['total_w']}' is not a number") from None
                if row["cell"] in replace:
                    watts = replace[row["cell"]] * 1e-3
                rows.append((row["instance"], row["cell"], watts))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


class ViaIndex:
    def __init__(self, points):
        self.rows = {}
        for x, y in points:
            self.rows.setdefault(y, []).append(x)
        for xs in self.rows.values():
            xs.sort()
        self.ys = sorted(self.rows)

    def inside(self, box):
        x0, y0, x1, y1 = box
        found = []
        for y in self.ys[bisect.bisect_left(self.ys, y0):bisect.bisect_right(self.ys, y1)]:
            xs = self.rows[y]
            found.extend((x, y) for x in xs[bisect.bisect_left(xs, x0):bisect.bisect_right(xs, x1)])
        return found

    def nearest(self, x, y):
        best = None
        at = bisect.bisect_left(self.ys, y)
        for row_y in self.ys[max(0, at - 1):at + 1]:
            xs = self.rows[row_y]
            column = bisect.bisect_left(xs, x)
            for via_x in xs[max(0, column - 1):column + 1]:
                distance = (via_x - x) ** 2 + (row_y - y) ** 2
                if best is None or distance < best[0]:
                    best = (distance, (via_x, row_y))
        return best[1]


def share_by_instance(rows, placed, sizes, vias, dbu):
    where = {name: (master, x, y, orient) for name, master, x, y, orient in placed}
    loads = {net: {} for net in NETS}
    indexes = {net: ViaIndex((x, y) for x, y, _ in vias[net]) for net in NETS}
    missing = []
    spread = 0
    for name, cell, watts in rows:
        if name not in where:
            missing.append(name)
            continue
        if watts == 0.0:
            continue
        master, x, y, orient = where[name]
        if master not in sizes:
            raise InputError(f"no LEF gives the size of {master} ({name})")
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        for net in NETS:
            under = indexes[net].inside(box)
            if under:
                spread += 1
                for point in under:
                    loads[net][point] = loads[net].get(point, 0.0) + watts / len(under)
            else:
                point = indexes[net].nearest(x + width // 2, y + height // 2)
                loads[net][point] = loads[net].get(point, 0.0) + watts
    if missing:
        raise InputError(f"{len(missing)} instances of the power table are not in the block's DEF, "
                         f"first {' '.join(missing[:3])}")
    return loads, spread // len(NETS)


def share_equally(watts, vias):
    return {net: {(x, y): watts / len(points) for x, y, _ in points} for net, points in vias.items()}


# TOP DEF

def transform(box, orient, origin, size):
    x0, y0, x1, y1 = box
    width, height = size
    mirror_x = orient in ("FN", "S")
    mirror_y = orient in ("FS", "S")
    if orient not in ("N", "FN", "S", "FS"):
        raise InputError(f"a {BLOCK} instance has orientation {orient}; only N, FN, S and FS are modelled")
    if mirror_x:
        x0, x1 = width - x1, width - x0
    if mirror_y:
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of the top's DEF in which each slice draws its current at its own "
                    "M5-M6 vias, through one placeholder instance a piece of its M6 supply pins.")
    parser.add_argument("abstract", help="the slice's LEF abstract")
    parser.add_argument("slice_def", help="the slice's final DEF")
    parser.add_argument("top_def", help="the top's DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEFs of the slice")
    parser.add_argument("--table", help="the slice's instance power (instance, cell, total_w)")
    parser.add_argument("--required", action="append", default=[], metavar="CELL=MW",
                        help="also write the sharing with every CELL at MW")
    parser.add_argument("--equal-mw", type=float, help="slice power for the equal split when there is no table")
    parser.add_argument("--mesh", action="store_true",
                        help="also copy the slice's own M5 straps and M5-M6 vias into the top's DEF")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    if (args.table is None) == (args.equal_mw is None):
        print("LOADS FAIL: give either --table or --equal-mw")
        return 1
    required = {}
    for item in args.required:
        cell, _, mw = item.partition("=")
        try:
            required[cell] = float(mw)
        except ValueError:
            print(f"LOADS FAIL: '{item}' is not CELL=MW")
            return 1

    try:
        size_um, pins = abstract_pins(args.abstract)
        slice_text = read_text(args.slice_def)
        dbu = def_units(slice_text, args.slice_def)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", slice_text, re.M)
        size = tuple(round(value * dbu) for value in size_um)
        if not die or (int(die.group(3)) - int(die.group(1)), int(die.group(4)) - int(die.group(2))) != size:
            raise InputError(f"{args.slice_def} does not have the size of {args.abstract} "
                             f"({size_um[0]} x {size_um[1]} um)")
        vias, via_text = slice_vias(slice_text, args.slice_def, via_layers(args.lefs))
        straps = slice_straps(slice_text, args.slice_def) if args.mesh else {net: [] for net in NETS}
        pieces = build_pieces(pins, vias, dbu)

        tables = {}
        if args.table:
            sizes = master_sizes(args.lefs)
            placed = components(slice_text, args.slice_def)
            rows = read_table(args.table, {})
            total = sum(watts for _, _, watts in rows)
            tables["instances"], spread = share_by_instance(rows, placed, sizes, vias, dbu)
            print(f"LOADS slice: {len(rows)} instances, {total * 1e3:.3f} mW, "
                  f"{spread} of them spread over the vias under them")
            if required:
                tables["required"], _ = share_by_instance(read_table(args.table, required), placed, sizes, vias, dbu)
            tables["equal"] = share_equally(total, vias)
        else:
            tables["equal"] = share_equally(args.equal_mw * 1e-3, vias)
        del slice_text

        top_text = read_text(args.top_def)
        top_dbu = def_units(top_text, args.top_def)
        if top_dbu != dbu:
            raise InputError(f"{args.top_def} has {top_dbu} units a micron and {args.slice_def} {dbu}")
        blocks = [entry for entry in components(top_text, args.top_def) if entry[1] == BLOCK]
        if not blocks:
            raise InputError(f"{args.top_def} has no {BLOCK} instance")
    except InputError as error:
        print(f"LOADS FAIL: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)

    # Placeholders
    masters = {}
    lines = []
    loads_by_name = {name: {} for name in tables}
    for name, _, x, y, orient in sorted(blocks):
        for net in NETS:
            for number, y0, y1, x0, x1, via in pieces[net]:
                master = f"{BLOCK}_{net}_piece_{x1 - x0}_{y1 - y0}"
                masters[master] = (net, x1 - x0, y1 - y0)
                box = transform((x0, y0, x1, y1), orient, (x, y), size)
                label = f"{name}_{net}_{number}_{x0}" if via else f"{name}_{net}_{number}_{x0}_open"
                lines.append(f"    - {label} {master} + FIXED ( {box[0]} {box[1]} ) N ;")
                for table, loads in tables.items():
                    loads_by_name[table][label] = (master, loads[net].get(via, 0.0) if via else 0.0)

    # Slice mesh
    top_vias = {}
    vias_section = re.search(r"^VIAS (\d+) ;(.*?)^END VIAS", top_text, re.M | re.S)
    if vias_section:
        for entry in re.split(r"^\s*- ", vias_section.group(2), flags=re.M)[1:]:
            top_vias[entry.split()[0]] = " ".join(entry.split()[1:])
    renamed = {}
    for net in NETS:
        for _, _, via_name in vias[net]:
            if via_name in renamed:
                continue
            if via_name in top_vias and top_vias[via_name] == via_text.get(via_name):
                renamed[via_name] = via_name
            elif via_name in via_text:
                renamed[via_name] = f"{BLOCK}_{via_name}"
            else:
                renamed[via_name] = via_name
    new_vias = [f"    - {renamed[name]} {via_text[name]}" for name in sorted(renamed)
                if renamed[name] != name]
    wires = {net: [] for net in NETS}
    if args.mesh:
        for name, _, x, y, orient in sorted(blocks):
            for net in NETS:
                for x0, y0, x1, y1, width in straps[net]:
                    box = transform((x0, y0, x1, y1), orient, (x, y), size)
                    wires[net].append(f"      NEW {STRAP_LAYER} {width} + SHAPE STRIPE ( {box[0]} {box[1]} ) "
                                      f"( {box[2]} {box[3]} )")
                for via_x, via_y, via_name in sorted(vias[net]):
                    point = transform((via_x, via_y, via_x, via_y), orient, (x, y), size)
                    wires[net].append(f"      NEW {STRAP_LAYER} 0 + SHAPE STRIPE ( {point[0]} {point[1]} ) "
                                      f"{renamed[via_name]}")

    edits = []
    header = re.search(r"^COMPONENTS (\d+) ;", top_text, re.M)
    edits.append((header.start(), header.end(), f"COMPONENTS {int(header.group(1)) + len(lines)} ;"))
    end = re.search(r"^END COMPONENTS", top_text, re.M)
    edits.append((end.start(), end.start(), "\n".join(lines) + "\n"))
    if new_vias and args.mesh:
        if not vias_section:
            print(f"LOADS FAIL: {args.top_def} has no VIAS section for the slice's vias")
            return 1
        edits.append((vias_section.start(), vias_section.start(2),
                      f"VIAS {int(vias_section.group(1)) + len(new_vias)} ;\n" + "\n".join(new_vias)))
    if args.mesh:
        special = re.search(r"^SPECIALNETS \d+ ;", top_text, re.M)
        for net in NETS:
            routed = re.compile(rf"^\s*- {net} .*?\n(\s*\+ ROUTED [^\n]*\n)", re.M | re.S)
            match = routed.search(top_text, special.end())
            # The straps follow the first wire of the net, so the net's closing semicolon stays last.
            if not match or match.group(1).rstrip().endswith(";"):
                print(f"LOADS FAIL: {args.top_def} has no routed wiring of {net} to add the slice's straps to")
                return 1
            edits.append((match.end(1), match.end(1), "\n".join(wires[net]) + "\n"))
    edits.sort()
    with open(os.path.join(args.out, "top_loads.def"), "w", encoding="utf-8") as handle:
        position = 0
        for begin, finish, text in edits:
            handle.write(top_text[position:begin])
            handle.write(text)
            position = finish
        handle.write(top_text[position:])

    lef_lines = copy_without_supply_pins(args.abstract)
    for master, (net, length, width) in sorted(masters.items()):
        use = "POWER" if net == NETS[0] else "GROUND"
        lef_lines += ["", f"MACRO {master}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                      f"  SIZE {length / dbu:.3f} BY {width / dbu:.3f} ;",
                      f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                      f"      LAYER {PIN_LAYER} ;", f"        RECT 0 0 {length / dbu:.3f} {width / dbu:.3f} ;",
                      "    END", f"  END {net}", f"END {master}"]
    lef_lines += ["", "END LIBRARY"]
    with open(os.path.join(args.out, f"{BLOCK}_loads.lef"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lef_lines) + "\n")

    for table, loads in loads_by_name.items():
        with open(os.path.join(args.out, f"loads_{table}.tsv"), "w", encoding="utf-8") as handle:
            handle.write("instance\tcell\ttotal_w\n")
            for label, (master, watts) in loads.items():
                handle.write(f"{label}\t{master}\t{watts:.6e}\n")

    for net in NETS:
        carried = sum(1 for piece in pieces[net] if piece[5])
        print(f"LOADS {net}: {len(pieces[net])} pieces on {len(set(p[0] for p in pieces[net]))} straps, "
              f"{carried} at vias, {len(pieces[net]) - carried} without a via")
        if args.mesh:
            print(f"LOADS {net}: {len(straps[net])} {STRAP_LAYER} straps and {len(vias[net])} {VIA_CUT} vias "
                  f"a slice copied into the top")
    for table, loads in tables.items():
        for net in NETS:
            values = sorted(loads[net].values())
            print(f"LOADS {table} {net}: {sum(values) * 1e3:.3f} mW a slice over {len(values)} vias, "
                  f"largest {values[-1] * 1e3:.3f} mW, median {values[len(values) // 2] * 1e3:.4f} mW")
    print(f"LOADS: {len(blocks)} {BLOCK} instances, {len(lines)} placeholders of {len(masters)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
