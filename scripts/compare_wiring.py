#!/usr/bin/env python3
import argparse
import multiprocessing
import re
import sys
from collections import defaultdict

CHANGE_LAYERS = ("V1", "M2", "V2", "M3", "V3", "M4")
# A via counts on its cut layer. A V1 via counts on M1 as well, as sign-off counts it, because its lower
# enclosure is drawn on M1 over the cell's own pin. M1 may change by these enclosures alone.
ENCLOSED_CUTS = ("V1",)
# A rewired net loses pins like a losing one, but is cleared and routed again whole, so both its removed and
# its added shapes must stay on the change layers.
KINDS = ("gains", "loses", "rewired", "new")
ROUTE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_OPTIONS = ("SHAPE", "MASK", "STYLE")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class WiringError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY LEF
def read_lef(path):
    """Routing and cut layers in stack order with their default widths, and the fixed vias' rectangles"""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.split("#")[0] for line in handle]
    except OSError as error:
        raise WiringError(f"cannot read {path}: {error.strerror}") from None
    units = 1000
    layers = []
    types = {}
    widths = {}
    vias = {}
    block = name = via_layer = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if block is None:
            if fields[0] == "DATABASE" and fields[1] == "MICRONS":
                units = int(float(fields[2]))
            elif fields[0] == "LAYER" and len(fields) == 2:
                block, name = "layer", fields[1]
                layers.append(name)
            elif fields[0] == "VIA" and len(fields) >= 2:
                block, name, via_layer = "via", fields[1], None
                vias[name] = []
            continue
        if fields[0] == "END" and len(fields) == 2 and fields[1] == name:
            block = name = None
            continue
        if block == "layer":
            if fields[0] == "TYPE":
                types[name] = fields[1]
            elif fields[0] == "WIDTH" and len(fields) == 3 and fields[2] == ";" and name not in widths:
                widths[name] = round(float(fields[1]) * units)
        elif block == "via":
            if fields[0] == "LAYER":
                via_layer = fields[1]
            elif fields[0] == "RECT" and via_layer:
                values = [value for value in fields[1:] if value not in (";", "MASK") and not value.isalpha()]
                x1, y1, x2, y2 = (round(float(value) * units) for value in values[-4:])
                vias[name].append((via_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    stack = [layer for layer in layers if types.get(layer) in ("ROUTING", "CUT")]
    if not stack:
        raise WiringError(f"{path} defines no routing layer")
    return {"stack": stack, "types": types, "widths": widths, "vias": vias, "units": units}


# DEF READING
def statements(handle):
    """Statements of one DEF section, as lists of lines, up to its END line"""
    lines = []
    for line in handle:
        if not lines:
            if line.startswith("END "):
                return
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(lines)
            lines = []
    raise WiringError("the file ends inside a section")


def net_name(text):
    fields = text.split(None, 2)
    if len(fields) < 2 or fields[0] != "-":
        raise WiringError(f"statement not understood: {text[:80]}")
    return fields[1]


def read_def(path):
    """Header facts, via and rule definitions, and each net's statement text as written"""
    design = {"path": path, "units": None, "die": None, "vias": {}, "rules": {}, "nets": {}, "special": {}}
    try:
        handle = open(path, encoding="utf-8", errors="surrogateescape")
    except OSError as error:
        raise WiringError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "UNITS" and len(fields) >= 4:
                design["units"] = int(fields[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "VIAS":
                for text in statements(handle):
                    design["vias"][net_name(text)] = text
            elif keyword == "NONDEFAULTRULES":
                for text in statements(handle):
                    rule = net_name(text)
                    design["rules"][rule] = {layer: int(width) for layer, width in
                                             re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text)}
            elif keyword in ("NETS", "SPECIALNETS"):
                target = design["nets" if keyword == "NETS" else "special"]
                for text in statements(handle):
                    name = net_name(text)
                    if name in target:
                        raise WiringError(f"{path}: net {name} is written twice")
                    target[name] = text
    if design["units"] is None or design["die"] is None:
        raise WiringError(f"{path} has no UNITS or DIEAREA statement")
    return design


def def_vias(design, lef):
    """Every via's layers and rectangles in database units, from the DEF's own definitions and the LEF's"""
    scale = design["units"] / lef["units"]
    vias = {name: [(layer, tuple(round(value * scale) for value in rect)) for layer, rect in rects]
            for name, rects in lef["vias"].items()}
    for name, text in design["vias"].items():
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if rects:
            vias[name] = [(layer, (min(int(a), int(c)), min(int(b), int(d)), max(int(a), int(c)), max(int(b), int(d))))
                          for layer, a, b, c, d in rects]
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", text)
        if not layers or not size:
            raise WiringError(f"{design['path']}: via {name} has neither rectangles nor a rule's cut size")
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", text)
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
        origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", text)
        offset = re.search(r"\+\s*OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", text)
        rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
        space_x, space_y = (int(value) for value in spacing.groups()) if spacing else (0, 0)
        half_x = (columns * int(size.group(1)) + (columns - 1) * space_x) / 2
        half_y = (rows * int(size.group(2)) + (rows - 1) * space_y) / 2
        enclose = [int(value) for value in enclosure.groups()] if enclosure else [0, 0, 0, 0]
        shift = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
        origin_x, origin_y = (int(value) for value in origin.groups()) if origin else (0, 0)
        bottom, cut, top = layers.groups()
        rects = []
        for layer, grow_x, grow_y, move_x, move_y in ((bottom, enclose[0], enclose[1], shift[0], shift[1]),
                                                      (cut, 0, 0, 0, 0),
                                                      (top, enclose[2], enclose[3], shift[2], shift[3])):
            center_x, center_y = origin_x + move_x, origin_y + move_y
            rects.append((layer, (round(center_x - half_x - grow_x), round(center_y - half_y - grow_y),
                                  round(center_x + half_x + grow_x), round(center_y + half_y + grow_y))))
        vias[name] = rects
    return vias


# WIRING SHAPES
# A shape is a tuple that does not depend on the text's order: a segment has its end points sorted, a via is
# its name and point, and a patch is its absolute rectangle. A point without a segment, via or patch is a
# segment of length 0. Special shapes carry their width and shape type as well.
class Tokens:
    def __init__(self, text, where):
        self.items = text.replace("(", " ( ").replace(")", " ) ").split()
        self.index = 0
        self.where = where

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            raise WiringError(f"{self.where}: statement ends early")
        self.index += 1
        return self.items[self.index - 1]

    def expect(self, value):
        token = self.take()
        if token != value:
            raise WiringError(f"{self.where}: '{value}' expected, '{token}' found")

    def integer(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            raise WiringError(f"{self.where}: '{token}' is not an integer") from None


def read_point(tokens, last):
    tokens.expect("(")
    x = tokens.take()
    y = tokens.take()
    x = last[0] if x == "*" else int(x)
    y = last[1] if y == "*" else int(y)
    extension = None
    if tokens.peek() != ")":
        extension = tokens.integer()
    tokens.expect(")")
    return x, y, extension


def via_other_layer(vias, via, layer, routing):
    metals = [name for name, _ in vias[via] if name in routing and name != layer]
    return metals[-1] if metals else layer


def read_path(tokens, layer, status, extra, vias, routing, shapes, where, special):
    """Points, vias and patches of one wiring element, up to NEW, '+' or ';'"""
    last = None
    mask = None
    drawn = False
    while True:
        token = tokens.peek()
        if token in (None, "NEW", "+", ";"):
            break
        if token == "(":
            point = read_point(tokens, last)
            if last is not None:
                ends = tuple(sorted((last, point)))
                shapes.add(("wire", status, layer, ends[0], ends[1], mask) + extra)
                drawn = True
            last = point
            mask = None
        elif token == "MASK":
            tokens.take()
            mask = tokens.take()
        elif token == "RECT":
            tokens.take()
            if last is None:
                raise WiringError(f"{where}: RECT without a point")
            tokens.expect("(")
            corners = [tokens.integer() for _ in range(4)]
            tokens.expect(")")
            x1, y1 = last[0] + corners[0], last[1] + corners[1]
            x2, y2 = last[0] + corners[2], last[1] + corners[3]
            shapes.add(("rect", status, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), mask) + extra)
            drawn = True
            last = (last[0], last[1], None)
            mask = None
        elif token == "VIRTUAL":
            raise WiringError(f"{where}: VIRTUAL points are not supported")
        else:
            via = tokens.take()
            orient = "N"
            if tokens.peek() in ORIENTATIONS:
                orient = tokens.take()
            if last is None:
                raise WiringError(f"{where}: via {via} without a point")
            if via not in vias:
                raise WiringError(f"{where}: '{via}' is neither a via nor a routing keyword")
            shapes.add(("via", status, via, last[0], last[1], orient, mask) + extra)
            drawn = True
            if not special:
                layer = via_other_layer(vias, via, layer, routing)
            mask = None
            last = (last[0], last[1], None)
    if last is not None and not drawn:
        shapes.add(("wire", status, layer, last, last, mask) + extra)


def parse_net(name, text, vias, routing, special):
    """The net's connections, its net-wide attributes and its set of shapes"""
    where = f"net {plain(name)}"
    tokens = Tokens(text, where)
    tokens.expect("-")
    tokens.take()
    pins = set()
    attributes = []
    shapes = set()
    while tokens.peek() == "(":
        tokens.take()
        parts = []
        while tokens.peek() != ")":
            parts.append(tokens.take())
        tokens.take()
        if len(parts) < 2:
            raise WiringError(f"{where}: connection ( {' '.join(parts)} ) not understood")
        pins.add(f"{plain(parts[0])}/{plain(parts[1])}")
    while True:
        token = tokens.take()
        if token == ";":
            break
        if token != "+":
            raise WiringError(f"{where}: '{token}' found where '+' or ';' was expected")
        keyword = tokens.take()
        if keyword in ROUTE_STATUS:
            if keyword == "NOSHIELD" and special:
                raise WiringError(f"{where}: NOSHIELD in a special net")
            read_wiring(tokens, keyword, vias, routing, shapes, where, special)
        elif keyword in ("RECT", "POLYGON") and special:
            layer = tokens.take()
            points = []
            while tokens.peek() == "(":
                points.append(read_point(tokens, points[-1] if points else None)[:2])
            if keyword == "RECT":
                if len(points) != 2:
                    raise WiringError(f"{where}: + RECT needs two points")
                (x1, y1), (x2, y2) = points
                shapes.add(("rect", "ROUTED", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), None,
                            None, None, None))
            else:
                shapes.add(("polygon", "ROUTED", layer, tuple(points), None, None, None, None))
        elif keyword == "VIA" and special:
            via = tokens.take()
            orient = tokens.take() if tokens.peek() not in ("(", None) else "N"
            last = None
            while tokens.peek() == "(":
                last = read_point(tokens, last)
                shapes.add(("via", "ROUTED", via, last[0], last[1], orient, None, None, None))
        elif keyword in ("SUBNET", "SHIELDNET", "VPIN"):
            raise WiringError(f"{where}: + {keyword} is not supported")
        else:
            values = []
            while tokens.peek() not in ("+", ";", None):
                values.append(tokens.take())
            attributes.append(f"{keyword} {' '.join(values)}".strip())
    return pins, tuple(sorted(attributes)), frozenset(shapes)


def read_wiring(tokens, status, vias, routing, shapes, where, special):
    first = True
    while True:
        if not first:
            if tokens.peek() != "NEW":
                return
            tokens.take()
        first = False
        layer = tokens.take()
        extra = ()
        if special:
            width = tokens.integer()
            options = {}
            while tokens.peek() == "+" and tokens.peek(1) in SPECIAL_OPTIONS:
                tokens.take()
                option = tokens.take()
                options[option] = tokens.take()
            extra = (width, options.get("SHAPE"), options.get("STYLE"))
            if "MASK" in options:
                extra += (options["MASK"],)
        else:
            taper = []
            while tokens.peek() in ("TAPER", "TAPERRULE", "STYLE"):
                keyword = tokens.take()
                taper.append(keyword if keyword == "TAPER" else f"{keyword} {tokens.take()}")
            extra = (" ".join(taper) or None,)
        read_path(tokens, layer, status, extra, vias, routing, shapes, where, special)


# LAYERS AND GEOMETRY
class Geometry:
    def __init__(self, lef, design, vias):
        self.lef = lef
        self.vias = vias
        self.scale = design["units"] / lef["units"]
        self.rules = design["rules"]
        self.cut = {}
        self.enclosure = {}
        stack = lef["stack"]
        for name, rects in vias.items():
            cuts = [layer for layer, _ in rects if lef["types"].get(layer) == "CUT"]
            self.cut[name] = cuts[0] if cuts else rects[0][0]
            metals = [layer for layer, _ in rects if lef["types"].get(layer) == "ROUTING" and layer in stack]
            if self.cut[name] in ENCLOSED_CUTS and metals:
                self.enclosure[name] = min(metals, key=stack.index)

    def layer(self, shape):
        return self.cut[shape[2]] if shape[0] == "via" else shape[2]

    def enclosed(self, shape):
        """The lower metal of a via whose enclosure there counts as a shape of that layer"""
        return self.enclosure.get(shape[2]) if shape[0] == "via" else None

    def width(self, shape, rule):
        if len(shape) > 6 and isinstance(shape[6], int):
            return shape[6]
        layer = shape[2]
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        width = self.lef["widths"].get(layer)
        if width is None:
            raise WiringError(f"layer {layer} has no width in the LEF")
        return round(width * self.scale)

    def box(self, shape, rule):
        kind = shape[0]
        if kind == "via":
            turn = ORIENTATIONS[shape[5]]
            corners = [turn(x, y) for _, rect in self.vias[shape[2]] for x, y in (rect[:2], rect[2:])]
            return (shape[3] + min(x for x, _ in corners), shape[4] + min(y for _, y in corners),
                    shape[3] + max(x for x, _ in corners), shape[4] + max(y for _, y in corners))
        if kind == "rect":
            return shape[3]
        if kind == "polygon":
            xs = [point[0] for point in shape[3]]
            ys = [point[1] for point in shape[3]]
            return min(xs), min(ys), max(xs), max(ys)
        half = self.width(shape, rule) / 2
        first, second = shape[3], shape[4]
        extend_first = half if first[2] is None else first[2]
        extend_second = half if second[2] is None else second[2]
        if first[1] == second[1]:
            return first[0] - extend_first, first[1] - half, second[0] + extend_second, first[1] + half
        return first[0] - half, first[1] - extend_first, first[0] + half, second[1] + extend_second

    @staticmethod
    def length(shape):
        if shape[0] != "wire":
            return 0
        return abs(shape[4][0] - shape[3][0]) + abs(shape[4][1] - shape[3][1])


def describe(shape, units):
    def um(value):
        return f"{value / units:g}"

    kind = shape[0]
    if kind == "wire":
        first, second = shape[3], shape[4]
        text = f"{shape[2]} wire ({um(first[0])} {um(first[1])}) ({um(second[0])} {um(second[1])})"
    elif kind == "via":
        text = f"via {shape[2]} at ({um(shape[3])} {um(shape[4])})"
    elif kind == "rect":
        text = f"{shape[2]} rect ({um(shape[3][0])} {um(shape[3][1])}) ({um(shape[3][2])} {um(shape[3][3])})"
    else:
        text = f"{shape[2]} {kind} " + " ".join(f"({um(x)} {um(y)})" for x, y in shape[3])
    if len(shape) > 7 and shape[7]:
        text += f" {shape[7].lower()}"
    if shape[1] != "ROUTED":
        text += f" {shape[1].lower()}"
    return text


# NETS LIST OF THE ECO
def read_eco_nets(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise WiringError(f"cannot read {path}: {error.strerror}") from None
    if len(lines) < 2 or not lines[0].startswith("# Generated by"):
        raise WiringError(f"{path} does not begin with a '# Generated by' line")
    if lines[1].split("\t") != ["net", "change", "pins"]:
        raise WiringError(f"{path} line 2 is not the header 'net change pins'")
    listed = {}
    for number, line in enumerate(lines[2:], 3):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in KINDS or not fields[2].strip():
            raise WiringError(f"{path} line {number} is not understood: {line}")
        name = plain(fields[0])
        if name in listed:
            raise WiringError(f"{path} line {number}: net {name} is listed twice")
        pins = [plain(pin.strip()) for pin in fields[2].split(",") if pin.strip()]
        if any("/" not in pin for pin in pins):
            raise WiringError(f"{path} line {number}: a pin is not written as inst/PIN")
        listed[name] = (fields[1], set(pins))
    return listed


# COMPARISON
def by_layer(shapes, geometry, enclosures=True):
    counts = defaultdict(int)
    for shape in shapes:
        counts[geometry.layer(shape)] += 1
        lower = geometry.enclosed(shape) if enclosures else None
        if lower:
            counts[lower] += 1
    return counts


def layer_text(counts, stack, lengths=None, units=1000):
    if not counts:
        return "none"
    parts = []
    for layer in sorted(counts, key=lambda name: stack.index(name) if name in stack else len(stack)):
        text = f"{layer} {counts[layer]}"
        if lengths and lengths.get(layer):
            text += f" ({lengths[layer] / units:.3f} um)"
        parts.append(text)
    return ", ".join(parts)


def track(shape):
    """A wire's track (layer, direction, coordinate and attributes) and its span along it"""
    first, second = shape[3], shape[4]
    if first[1] == second[1]:
        return (shape[1], shape[2], "x", first[1]) + shape[5:], (first[0], second[0])
    if first[0] == second[0]:
        return (shape[1], shape[2], "y", first[0]) + shape[5:], (first[1], second[1])
    return None, None


def on_track(shapes, base, layers):
    """The wires of shapes on the given layers whose span lies within the union of base's wires on their track"""
    spans = defaultdict(list)
    for shape in base:
        if shape[0] == "wire" and shape[2] in layers:
            key, span = track(shape)
            if key is not None:
                spans[key].append(span)
    merged = {}
    for key, items in spans.items():
        runs = []
        for low, high in sorted(items):
            if runs and low <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], high)
            else:
                runs.append([low, high])
        merged[key] = runs
    found = set()
    for shape in shapes:
        if shape[0] != "wire" or shape[2] not in layers:
            continue
        key, span = track(shape)
        if any(low <= span[0] and span[1] <= high for low, high in merged.get(key, ())):
            found.add(shape)
    return found


def pin_change(before, after):
    return ", ".join(sorted(f"+{pin}" for pin in after - before) + sorted(f"-{pin}" for pin in before - after))


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def net_rule(attributes):
    for attribute in attributes:
        if attribute.startswith("NONDEFAULTRULE "):
            return attribute.split()[1]
    return None


def compare(args, lef):
    listed = read_eco_nets(args.nets)
    with multiprocessing.Pool(2) as pool:
        old, new = pool.map(read_def, [args.old, args.new])
    failures = []

    def fail(kind, text):
        failures.append(kind)
        print(f"FAIL {kind}: {text}")

    if old["units"] != new["units"] or old["die"] != new["die"]:
        fail("outline", f"units or die area differ: {old['units']} {old['die']} against {new['units']} {new['die']}")
    units = old["units"]
    vias = def_vias(old, lef)
    new_vias = def_vias(new, lef)
    for name in set(old["vias"]) & set(new["vias"]):
        if old["vias"][name].split() != new["vias"][name].split():
            fail("vias", f"via {name} is defined differently")
    vias.update({name: rects for name, rects in new_vias.items() if name not in vias})
    geometry = Geometry(lef, old, vias)
    stack = lef["stack"]
    routing = {layer for layer in stack if lef["types"][layer] == "ROUTING"}
    change_layers = set(args.change_layers)
    enclosure_layers = sorted({lower for name, lower in geometry.enclosure.items() if geometry.cut[name] in change_layers}
                              - change_layers, key=stack.index)
    held_layers = [layer for layer in stack if layer not in change_layers and layer not in enclosure_layers]
    allowed = " ".join(args.change_layers)
    if enclosure_layers:
        allowed += " and the lower enclosures of vias on " + " ".join(
            sorted({geometry.cut[name] for name, lower in geometry.enclosure.items() if lower in enclosure_layers},
                   key=stack.index))
    band = round(args.band * units)
    south, north = old["die"][1] + band, old["die"][3] - band

    old_names = {plain(name): name for name in old["nets"]}
    new_names = {plain(name): name for name in new["nets"]}
    print(f"release 2.0 {args.old}: {len(old['nets'])} nets, {len(old['special'])} special nets")
    print(f"ECO {args.new}: {len(new['nets'])} nets, {len(new['special'])} special nets")
    counts = {kind: sum(1 for change, _ in listed.values() if change == kind) for kind in KINDS}
    print(f"listed in {args.nets}: {len(listed)} nets ({', '.join(f'{kind} {counts[kind]}' for kind in KINDS)})")

    added_total = defaultdict(int)
    removed_total = defaultdict(int)
    added_length = defaultdict(int)
    removed_length = defaultdict(int)
    held_changes = defaultdict(int)
    enclosures_added = defaultdict(set)
    enclosures_removed = defaultdict(set)
    band_shapes = 0
    unchanged = rerouted = compared = 0
    table = []

    def parsed(design, name, special=False):
        text = (design["special"] if special else design["nets"])[name]
        return parse_net(name, text, vias, routing, special)

    def band_check(name, shapes, rule):
        nonlocal band_shapes
        for shape in sorted(shapes):
            box = geometry.box(shape, rule)
            if box[1] < south or box[3] > north:
                band_shapes += 1
                edge = "south" if box[1] < south else "north"
                fail("edge band", f"net {name} adds {describe(shape, units)} within {args.band:g} um of the "
                     f"{edge} edge")

    def account(name, change, added, removed, rule, kept=()):
        added_layers = by_layer(added, geometry)
        removed_layers = by_layer(removed, geometry)
        lengths_added = defaultdict(int)
        lengths_removed = defaultdict(int)
        for shape in added:
            lengths_added[geometry.layer(shape)] += geometry.length(shape)
        for shape in removed:
            lengths_removed[geometry.layer(shape)] += geometry.length(shape)
        for shape in kept:
            lengths_removed[geometry.layer(shape)] -= geometry.length(shape)
        for layer, count in added_layers.items():
            added_total[layer] += count
            added_length[layer] += lengths_added[layer]
        for layer, count in removed_layers.items():
            removed_total[layer] += count
            removed_length[layer] += lengths_removed[layer]
        own_added = by_layer(added, geometry, enclosures=False)
        own_removed = by_layer(removed, geometry, enclosures=False)
        for layer in held_layers + enclosure_layers:
            held_changes[layer] += own_added.get(layer, 0) + own_removed.get(layer, 0)
        for shapes, enclosures in ((added, enclosures_added), (removed, enclosures_removed)):
            for shape in shapes:
                if geometry.enclosed(shape) in enclosure_layers:
                    enclosures[name].add((geometry.enclosed(shape), shape[2], shape[3], shape[4]))
        for layer in sorted(set(added_layers) | set(removed_layers), key=stack.index):
            table.append((name, change, layer, added_layers.get(layer, 0), removed_layers.get(layer, 0),
                          lengths_added[layer], lengths_removed[layer]))
        band_check(name, added, rule)
        return added_layers, removed_layers, lengths_added, lengths_removed

    def held(name, shapes, verb):
        layers = by_layer(shapes, geometry, enclosures=False)
        frozen = {layer: count for layer, count in layers.items() if layer not in change_layers}
        if frozen:
            example = next(describe(shape, units) for shape in sorted(shapes)
                           if geometry.layer(shape) not in change_layers)
            fail("layer", f"net {name} {verb} {plural(sum(frozen.values()), 'shape')} on {layer_text(frozen, stack)}, "
                 f"outside {allowed} (first: {example})")

    # Regular nets
    for name in sorted(set(old_names) | set(new_names)):
        entry = listed.get(name)
        if name not in new_names:
            fail("missing", f"net {name} of release 2.0 is not in the ECO DEF")
            continue
        if name not in old_names:
            if not entry or entry[0] != "new":
                fail("unlisted", f"net {name} is not in release 2.0 and is not listed as new")
                continue
            pins, attributes, shapes = parsed(new, new_names[name])
            if pins != entry[1]:
                fail("pins", f"new net {name} connects {', '.join(sorted(pins ^ entry[1]))} against its list")
            held(name, shapes, "adds")
            added, _, lengths, _ = account(name, "new", shapes, set(), net_rule(attributes))
            print(f"changed net {name} (new, {plural(len(pins), 'pin')}): added "
                  f"{layer_text(added, stack, lengths, units)}")
            continue

        compared += 1
        old_text, new_text = old["nets"][old_names[name]], new["nets"][new_names[name]]
        if entry is None and (old_text == new_text or old_text.split() == new_text.split()):
            unchanged += 1
            continue
        old_pins, old_attributes, old_shapes = parsed(old, old_names[name])
        new_pins, new_attributes, new_shapes = parsed(new, new_names[name])
        added = new_shapes - old_shapes
        removed = old_shapes - new_shapes
        rule = net_rule(new_attributes)
        if entry is None:
            if old_pins != new_pins:
                fail("pins", f"net {name} is not listed, but its pins changed: {pin_change(old_pins, new_pins)}")
            if old_attributes != new_attributes:
                fail("attributes", f"net {name}: {' '.join(old_attributes)} -> {' '.join(new_attributes)}")
            if not added and not removed:
                unchanged += 1
                continue
            rerouted += 1
            added_layers, removed_layers, _, _ = account(name, "rerouted", added, removed, rule)
            examples = "; ".join(f"{verb} {describe(sorted(shapes)[0], units)}"
                                 for verb, shapes in (("added", added), ("removed", removed)) if shapes)
            fail("rerouted", f"net {name} has no changed pin, but {plural(len(added), 'shape')} added "
                 f"({layer_text(added_layers, stack)}) and {len(removed)} removed "
                 f"({layer_text(removed_layers, stack)}); first {examples}")
            continue

        change, pins = entry
        if change == "new":
            fail("listed", f"net {name} is listed as new but is in release 2.0")
            continue
        if old_attributes != new_attributes:
            fail("attributes", f"net {name}: {' '.join(old_attributes)} -> {' '.join(new_attributes)}")
        expected = old_pins | pins if change == "gains" else old_pins - pins
        if change == "gains" and pins & old_pins:
            fail("pins", f"net {name} gains {', '.join(sorted(pins & old_pins))}, which it already had")
        if change in ("loses", "rewired") and pins - old_pins:
            fail("pins", f"net {name} loses {', '.join(sorted(pins - old_pins))}, which it did not have")
        if new_pins != expected:
            fail("pins", f"net {name} ({change}) differs from its list: {pin_change(expected, new_pins)}")
        # An old wire on V1 to M4 that is drawn again in pieces along its own track is kept (gains), and a piece
        # of an old wire is a shortened old wire (loses).
        if change == "gains":
            redrawn = on_track(removed, added, change_layers)
            pieces = on_track(added, redrawn, change_layers)
            added, removed = added - pieces, removed - redrawn
            note = f"; {plural(len(redrawn), 'old wire')} drawn again in pieces" if redrawn else ""
            kept = ()
        elif change == "rewired":
            note = f"; {plural(len(old_shapes & new_shapes), 'old shape')} kept"
            kept = ()
        else:
            kept = on_track(added, removed, change_layers)
            added = added - kept
            note = f"; {plural(len(kept), 'old wire')} shortened" if kept else ""
        added_layers, removed_layers, lengths_added, lengths_removed = account(name, change, added, removed, rule, kept)
        if change == "gains":
            if removed:
                fail("gains", f"net {name} lost {plural(len(removed), 'old shape')} "
                     f"({layer_text(removed_layers, stack)}), "
                     f"first: {describe(sorted(removed)[0], units)}")
            held(name, added, "adds")
        elif change == "rewired":
            held(name, added, "adds")
            held(name, removed, "removes")
        else:
            if added:
                fail("loses", f"net {name} adds {plural(len(added), 'shape')} "
                     f"({layer_text(added_layers, stack)}), but its "
                     f"wiring must be a part of release 2.0's, first: {describe(sorted(added)[0], units)}")
            held(name, removed, "removes")
        print(f"changed net {name} ({change} {plural(len(pins), 'pin')}): added "
              f"{layer_text(added_layers, stack, lengths_added, units)}; removed "
              f"{layer_text(removed_layers, stack, lengths_removed, units)}{note}")

    for name, (change, _) in sorted(listed.items()):
        if change != "new" and name not in old_names:
            fail("listed", f"net {name} is listed as {change} but is not in release 2.0")

    # Special nets, supply grids included, keep every shape
    special_unchanged = 0
    for name in sorted(set(old["special"]) | set(new["special"])):
        if name not in old["special"] or name not in new["special"]:
            fail("special", f"special net {name} is in only one of the two DEFs")
            continue
        if old["special"][name].split() == new["special"][name].split():
            special_unchanged += 1
            continue
        old_pins, old_attributes, old_shapes = parsed(old, name, True)
        new_pins, new_attributes, new_shapes = parsed(new, name, True)
        added, removed = new_shapes - old_shapes, old_shapes - new_shapes
        if old_pins != new_pins or old_attributes != new_attributes:
            fail("special", f"special net {name}: its connections or attributes changed")
        if added or removed:
            account(name, "special", added, removed, None)
            fail("special", f"special net {name}: {len(added)} shapes added "
                 f"({layer_text(by_layer(added, geometry), stack)}), {len(removed)} removed "
                 f"({layer_text(by_layer(removed, geometry), stack)})")
        else:
            special_unchanged += 1

    # Summary
    print(f"nets compared {compared}")
    print(f"nets unchanged {unchanged}")
    print(f"nets rerouted without a changed pin {rerouted}")
    print(f"special nets unchanged {special_unchanged} of {len(old['special'])}")
    print(f"total added: {layer_text(added_total, stack, added_length, units)}")
    print(f"total removed: {layer_text(removed_total, stack, removed_length, units)}")
    print(f"new shapes in the edge bands ({args.band:g} um at the north and south edges): {band_shapes}")
    for layer in enclosure_layers:
        enclosure_report(layer, enclosures_added, enclosures_removed)
        print(f"{layer} shapes other than via enclosures added or removed: {held_changes[layer]}")
    changed_held = sum(held_changes[layer] for layer in held_layers)
    print(f"shapes added or removed on {' '.join(held_layers)}: {changed_held}")
    if args.table:
        write_table(args.table, table, units)

    if failures:
        kinds = sorted(set(failures))
        print(f"WIRING FAIL: {plural(len(failures), 'fault')} ({', '.join(kinds)})")
        return 1
    print(f"WIRING PASS: {compared} nets of release 2.0 compared, {unchanged} unchanged, "
          f"{len(listed)} listed nets within their rules, 0 rerouted")
    return 0


def enclosure_report(layer, added, removed):
    """Enclosures on one layer by net, and by place alone as sign-off compares them: a net counts where one of
    its enclosures stands at a place where the other side has none. Unchanged nets are left out, because their
    vias are the same on both sides and no other net's via can stand on one of them."""
    added = {name: {place[1:] for place in places if place[0] == layer} for name, places in added.items()}
    removed = {name: {place[1:] for place in places if place[0] == layer} for name, places in removed.items()}
    added_places = set().union(*added.values())
    removed_places = set().union(*removed.values())
    new_places = added_places - removed_places
    gone_places = removed_places - added_places
    nets = {name for name, places in added.items() if places}
    nets |= {name for name, places in removed.items() if places}
    moved_nets = {name for name, places in added.items() if places & new_places}
    moved_nets |= {name for name, places in removed.items() if places & gone_places}
    print(f"{layer} enclosures of vias: {sum(map(len, added.values()))} added, {sum(map(len, removed.values()))} "
          f"removed, on {plural(len(nets), 'net')}; by place alone {len(new_places)} new and {len(gone_places)} gone, "
          f"on {plural(len(moved_nets), 'net')}")


def write_table(path, table, units):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("# Generated by scripts/compare_wiring.py\n")
        handle.write("net\tchange\tlayer\tadded\tremoved\tadded_um\tremoved_um\n")
        for name, change, layer, added, removed, length_added, length_removed in table:
            handle.write(f"{name}\t{change}\t{layer}\t{added}\t{removed}\t{length_added / units:.3f}\t"
                         f"{length_removed / units:.3f}\n")


# SHAPES ABOVE M4
def list_upper(args, lef):
    design = read_def(args.old)
    vias = def_vias(design, lef)
    geometry = Geometry(lef, design, vias)
    stack = lef["stack"]
    routing = {layer for layer in stack if lef["types"][layer] == "ROUTING"}
    if args.upper_from not in stack:
        raise WiringError(f"layer {args.upper_from} is not in the LEF's stack")
    above = set(stack[stack.index(args.upper_from) + 1:])
    names = list(args.list_upper)
    if not names:
        if not args.nets:
            raise WiringError("--list-upper needs net names or --nets")
        names = [name for name, (change, _) in read_eco_nets(args.nets).items() if change != "new"]
    index = {plain(name): name for name in design["nets"]}

    # A name with a slash that is not a net is an instance pin, and stands for the net on that pin
    if any(plain(name) not in index and "/" in name for name in names):
        on_pin = {}
        for net, text in design["nets"].items():
            head = text.split(" + ", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                on_pin[f"{plain(instance)}/{plain(pin)}"] = plain(net)
        names = [on_pin.get(plain(name), name) if plain(name) not in index else name for name in names]
    missing = [name for name in names if plain(name) not in index]
    for name in missing:
        print(f"FAIL {plain(name)} is neither a net nor a connected pin in {args.old}")
    total = 0
    for name in dict.fromkeys(plain(name) for name in names if plain(name) in index):
        _, _, shapes = parse_net(index[name], design["nets"][index[name]], vias, routing, False)
        upper = sorted((shape for shape in shapes if geometry.layer(shape) in above),
                       key=lambda shape: (stack.index(geometry.layer(shape)), shape))
        print(f"net {name}: {len(upper)} of {plural(len(shapes), 'shape')} above {args.upper_from}")
        for shape in upper:
            label = f"{geometry.layer(shape)} " if shape[0] == "via" else ""
            print(f"  {label}{describe(shape, design['units'])}")
        total += len(upper)
    print(f"UPPER {'FAIL' if missing else 'PASS'}: {plural(len(set(names)), 'net')}, {plural(total, 'shape')} above "
          f"{args.upper_from}")
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="release 2.0's routed DEF")
    parser.add_argument("new", nargs="?", help="the ECO's routed DEF")
    parser.add_argument("--nets", help="the ECO's list of nets whose pins changed (eco_nets.tsv)")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--change-layers", nargs="+", default=list(CHANGE_LAYERS))
    parser.add_argument("--band", type=float, default=0.6, help="edge band at the north and south edges, um")
    parser.add_argument("--table", help="write the added and removed shapes by net and layer")
    parser.add_argument("--list-upper", nargs="*", metavar="NET",
                        help="list the shapes above --upper-from of these nets or of the nets on these inst/PIN pins "
                             "(by default the listed old nets) and stop")
    parser.add_argument("--upper-from", default="M4")
    args = parser.parse_args()
    try:
        lef = read_lef(args.lef)
        if args.list_upper is not None:
            return list_upper(args, lef)
        if not args.new or not args.nets:
            raise WiringError("the comparison needs the ECO's DEF and --nets")
        return compare(args, lef)
    except WiringError as error:
        print(f"{'UPPER' if args.list_upper is not None else 'WIRING'} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
