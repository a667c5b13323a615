#!/usr/bin/env python3
"""Edit release 2.0's slice DEF for the clip ECO without rewriting any net that the ECO leaves alone.

patch: apply the connection plan, cut the stubs of lost pins and add the new nets unrouted.
splice: add the routed branches and new nets of the scratch session to the patched DEF.
"""
import argparse
import re
import sys
from collections import defaultdict

ECO_LAYERS = {"V1", "M2", "V2", "M3", "V3", "M4"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    print(f"PATCH FAIL: {message}")
    sys.exit(1)


def read_tsv(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        if line:
            rows.append(dict(zip(header, line.split("\t"))))
    return rows


def layer_widths(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
        if width:
            widths[match.group(1)] = round(float(width.group(1)) * 1000)
    return widths


def via_layers(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        fail(f"via {name} has no layers that this script knows")
    low, high = int(match.group(1)), int(match.group(2))
    if high != low + 1:
        fail(f"via {name} does not join adjacent layers")
    return f"M{low}", f"V{low}", f"M{high}"


# DEF SECTIONS
def split_def(text):
    start = re.search(r"^NETS (\d+) ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    nets = []
    for block in re.split(r"\n(?=\s*- )", body.strip("\n")):
        if block.strip():
            nets.append(block)
    return text[:start.start()], nets, text[end.start():]


def net_name(block):
    return block.split()[1]


class Net:
    def __init__(self, block):
        self.block = block
        text = block.strip()
        if not text.endswith(";"):
            fail(f"net block does not end with ';': {text[:80]}")
        text = text[:-1]
        match = re.search(r"\+ ROUTED", text)
        head = text[:match.start()] if match else text
        routing = text[match.end():] if match else ""
        self.name = head.split()[1]
        properties = head.find(" + ")
        pins_text = head[:properties] if properties >= 0 else head
        self.properties = head[properties:].strip() if properties >= 0 else ""
        self.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_text)
        self.elements = []
        if routing:
            for part in re.split(r"\bNEW\b", routing):
                part = " ".join(part.split())
                if part:
                    self.elements.append(part)
        if any(word in self.properties for word in ("NONDEFAULTRULE", "TAPER")):
            fail(f"net {self.name} has a rule that this script does not handle")

    def text(self):
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)
        lines = [f"    - {self.name} {pins} {self.properties}".rstrip()]
        for index, element in enumerate(self.elements):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {element}")
        lines[-1] += " ;"
        return "\n".join(lines)


def element_shapes(element, widths):
    """Shapes of one routing element: (layer, x0, y0, x1, y1) boxes and via points."""
    words = element.split()
    layer = words[0]
    points = []
    previous = None
    for match in POINT.finditer(element):
        x, y, ext = match.groups()
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        points.append((x, y, None if ext is None else int(ext)))
        previous = (x, y)
    rest = POINT.sub(" ", element).split()[1:]
    shapes = []
    vias = []
    if "RECT" in rest:
        x, y, _ = points[0]
        numbers = [int(value) for value in re.findall(r"-?\d+", element.split("RECT", 1)[1])]
        if len(numbers) != 4:
            fail(f"cannot read the patch '{element}'")
        shapes.append((layer, x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
        return shapes, vias
    width = widths.get(layer)
    if width is None:
        fail(f"no width for layer {layer}")
    for first, second in zip(points, points[1:]):
        x0, y0, e0 = first
        x1, y1, e1 = second
        e0 = width // 2 if e0 is None else e0
        e1 = width // 2 if e1 is None else e1
        if y0 == y1:
            low, high = (x0, e0), (x1, e1)
            if x1 < x0:
                low, high = high, low
            shapes.append((layer, low[0] - low[1], y0 - width // 2, high[0] + high[1], y0 + width // 2))
        elif x0 == x1:
            low, high = (y0, e0), (y1, e1)
            if y1 < y0:
                low, high = high, low
            shapes.append((layer, x0 - width // 2, low[0] - low[1], x0 + width // 2, high[0] + high[1]))
        else:
            fail(f"diagonal segment in '{element}'")
    via_names = [word for word in rest if re.match(r"(?i)via", word)]
    for name in via_names:
        x, y, _ = points[-1]
        vias.append((name, x, y))
    return shapes, vias


def element_layers(element, widths):
    shapes, vias = element_shapes(element, widths)
    layers = {shape[0] for shape in shapes}
    for name, _, _ in vias:
        layers.update(via_layers(name))
    return layers


def touches(box, other):
    return box[0] == other[0] and box[1] <= other[3] and other[1] <= box[3] and box[2] <= other[4] and other[2] <= box[4]


def point_in(layer, x, y, box):
    return box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4]


def contacts(element, widths):
    """Boxes and points by which an element meets others."""
    shapes, vias = element_shapes(element, widths)
    boxes = list(shapes)
    points = []
    for name, x, y in vias:
        low, _, high = via_layers(name)
        points.append((low, x, y))
        points.append((high, x, y))
    return boxes, points


def connected(first, second):
    boxes_a, points_a = first
    boxes_b, points_b = second
    for box in boxes_a:
        if any(touches(box, other) for other in boxes_b):
            return True
        if any(point_in(layer, x, y, box) for layer, x, y in points_b):
            return True
    for box in boxes_b:
        if any(point_in(layer, x, y, box) for layer, x, y in points_a):
            return True
    return any(point in points_b for point in points_a)


def meets_pin(contact, pin_boxes):
    boxes, points = contact
    for pin in pin_boxes:
        if any(touches(box, pin) for box in boxes):
            return True
        if any(point_in(layer, x, y, pin) for layer, x, y in points):
            return True
    return False


def clear_wire(net, kept_pins, lost_pins, widths):
    """Take the whole wire off a net that loses pins; return the removed elements."""
    contact = [contacts(element, widths) for element in net.elements]
    for pin, boxes in lost_pins.items():
        if not any(meets_pin(item, boxes) for item in contact):
            fail(f"no element of {net.name} meets the lost pin {pin}")
    for element in net.elements:
        layers = element_layers(element, widths)
        if not layers <= ECO_LAYERS | {"M1"}:
            fail(f"the wire of {net.name} holds '{element}' on {sorted(layers - ECO_LAYERS)}")
        if "M1" in layers and not re.search(r"(?i)\bvia1", element):
            fail(f"the wire of {net.name} holds an M1 wire '{element}'")
    cut = net.elements
    net.elements = []
    return cut


def parse_path(element):
    """Layer, points with extensions, and trailing via of a path element; None for a patch."""
    if "RECT" in element:
        return None
    layer = element.split()[0]
    points = []
    previous = None
    for match in POINT.finditer(element):
        x, y, ext = match.groups()
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        points.append((x, y, None if ext is None else int(ext)))
        previous = (x, y)
    vias = [word for word in POINT.sub(" ", element).split()[1:] if re.match(r"(?i)via", word)]
    if len(vias) > 1:
        fail(f"cannot read the path '{element}'")
    return layer, points, vias[0] if vias else None


def path_text(layer, points, via):
    words = [layer] + [f"( {x} {y}{'' if ext is None else f' {ext}'} )" for x, y, ext in points]
    return " ".join(words + ([via] if via else []))


def junction_points(elements):
    """Points on each layer where an element ends or holds a via."""
    points = set()
    for element in elements:
        path = parse_path(element)
        if path is None:
            continue
        layer, coordinates, via = path
        if len(coordinates) >= 2:
            points.add((layer, coordinates[0][:2]))
            points.add((layer, coordinates[-1][:2]))
        if via:
            low, _, high = via_layers(via)
            points.add((low, coordinates[-1][:2]))
            points.add((high, coordinates[-1][:2]))
    return points


def split_at(elements, points):
    """Split two-point segments at every given point that lies strictly inside them."""
    result = []
    for element in elements:
        path = parse_path(element)
        if path is None or len(path[1]) != 2:
            result.append(element)
            continue
        layer, ((x0, y0, e0), (x1, y1, e1)), via = path
        cuts = sorted({point for name, point in points if name == layer
                       and ((y0 == y1 == point[1] and min(x0, x1) < point[0] < max(x0, x1))
                            or (x0 == x1 == point[0] and min(y0, y1) < point[1] < max(y0, y1)))},
                      key=lambda point: abs(point[0] - x0) + abs(point[1] - y0))
        if not cuts:
            result.append(element)
            continue
        chain = [(x0, y0, e0)] + [(x, y, None) for x, y in cuts] + [(x1, y1, e1)]
        for index in range(len(chain) - 1):
            last = index == len(chain) - 2
            result.append(path_text(layer, [chain[index], chain[index + 1]], via if last else None))
    return result


def covered(element, old_elements):
    """True where a two-point segment lies on a segment of the old wire, on its track and within its ends."""
    path = parse_path(element)
    if path is None or len(path[1]) != 2 or path[2]:
        return False
    layer, ((x0, y0, _), (x1, y1, _)), _ = path
    for other in old_elements:
        old = parse_path(other)
        if old is None or len(old[1]) != 2 or old[0] != layer:
            continue
        (u0, v0, _), (u1, v1, _) = old[1]
        if y0 == y1 == v0 == v1 and min(u0, u1) <= min(x0, x1) and max(x0, x1) <= max(u0, u1):
            return True
        if x0 == x1 == u0 == u1 and min(v0, v1) <= min(y0, y1) and max(y0, y1) <= max(v0, v1):
            return True
    return False


def write_def(path, head, order, nets, verbatim, tail):
    with open(path, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write((nets[name].text() if name in nets else verbatim[name]) + "\n")
        handle.write(tail)


def patch(arguments):
    widths = layer_widths(arguments.tech_lef)
    with open(arguments.def_file) as handle:
        text = handle.read()
    head, blocks, tail = split_def(text)
    nets = {}
    order = []
    verbatim = {}
    for block in blocks:
        name = net_name(block)
        verbatim[name] = block
        order.append(name)

    plan = []
    with open(arguments.plan) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            plan.append(line.rstrip("\n").split("\t"))
    changes = {row["net"]: row["change"] for row in read_tsv(arguments.nets)}
    for name, change in changes.items():
        if change == "new":
            if name in verbatim:
                fail(f"new net {name} exists already")
            nets[name] = Net(f"- {name} + USE SIGNAL ;")
            order.append(name)
        elif name not in verbatim:
            fail(f"net {name} is not in the DEF")
        else:
            nets[name] = Net(verbatim[name])

    for action, inst, pin, name in plan:
        net = nets.get(name)
        if net is None:
            fail(f"plan names an unknown net {name}")
        if action == "disconnect":
            if (inst, pin) not in net.pins:
                fail(f"{inst}/{pin} is not on {name}")
            net.pins.remove((inst, pin))
        elif action == "connect":
            net.pins.append((inst, pin))
        else:
            fail(f"unknown plan step {action}")

    pins = defaultdict(lambda: {"kept": defaultdict(list), "lost": defaultdict(list)})
    for row in read_tsv(arguments.pins):
        box = (row["layer"], int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"]))
        pins[row["net"]][row["status"]][row["pin"]].append(box)

    # A net left with one pin (an old distance_base D net) loses its whole wire, which served that pin alone.
    # A net left with more (a group's tie) is cleared too and routed again whole, because cutting its chain
    # at the freed inputs left stubs under the minimum area and inputs without access.
    cuts = []
    rewired = set()
    for name, change in sorted(changes.items()):
        if change != "loses":
            continue
        net = nets[name]
        entry = pins.get(name)
        if entry is None:
            fail(f"no pin shapes for {name}")
        kept = {pin: boxes for pin, boxes in entry["kept"].items() if pin not in entry["lost"]}
        cuts.extend((name, element) for element in clear_wire(net, kept, dict(entry["lost"]), widths))
        if len(kept) >= 2:
            rewired.add(name)

    write_def(arguments.output, head, order, nets, verbatim, tail)
    with open(arguments.cuts, "w") as handle:
        handle.write(f"# Generated by eco/patch_def.py patch from {arguments.def_file}\n")
        handle.write("net\tlayers\telement\n")
        for name, element in cuts:
            handle.write(f"{name}\t{','.join(sorted(element_layers(element, widths)))}\t{element}\n")
    rows = read_tsv(arguments.nets)
    with open(arguments.nets_out, "w") as handle:
        handle.write(f"# Generated by eco/clip_map.tcl and eco/patch_def.py patch from {arguments.def_file}\n")
        handle.write("net\tchange\tpins\n")
        for row in rows:
            if row["net"] in rewired:
                row["change"] = "rewired"
            handle.write(f"{row['net']}\t{row['change']}\t{row['pins']}\n")
    print(f"PATCH PASS: {len(plan)} plan steps, {len(cuts)} elements cut from "
          f"{sum(1 for change in changes.values() if change == 'loses')} nets, {len(rewired)} of them to be routed again, "
          f"{sum(1 for change in changes.values() if change == 'new')} new nets")


def splice(arguments):
    widths = layer_widths(arguments.tech_lef)
    with open(arguments.def_file) as handle:
        text = handle.read()
    head, blocks, tail = split_def(text)
    changes = {row["net"]: row["change"] for row in read_tsv(arguments.nets)}
    nets = {}
    order = []
    verbatim = {}
    for block in blocks:
        name = net_name(block)
        verbatim[name] = block
        order.append(name)
        if name in changes:
            nets[name] = Net(block)
    with open(arguments.scratch) as handle:
        scratch_text = handle.read()
    _, scratch_blocks, _ = split_def(scratch_text)
    branches = {row["net"]: row["branch"] for row in read_tsv(arguments.branches)}
    wanted = {name for name, change in changes.items() if change in ("new", "rewired")} | set(branches.values())
    routed = {}
    for block in scratch_blocks:
        if net_name(block) in wanted:
            net = Net(block)
            routed[net.name] = net
    added = defaultdict(int)
    splits = {}
    for name, change in sorted(changes.items()):
        if change == "loses":
            continue
        source = routed.get(branches[name] if change == "gains" else name)
        if source is None or not source.elements:
            fail(f"the scratch session left {name} unrouted")
        for element in source.elements:
            layers = element_layers(element, widths)
            if not layers <= ECO_LAYERS | {"M1"} or ("M1" in layers and not re.search(r"(?i)\bvia1", element)):
                fail(f"the route of {name} holds '{element}' outside V1 to M4")
        branch = list(source.elements)
        if change == "gains":
            # Readers join a net's paths only where one ends on another's point, so where the branch meets
            # the old wire inside a segment, that segment is split there, and the branch likewise.
            old = nets[name].elements
            old_points = junction_points(old)
            old_split = split_at(old, junction_points(branch))
            branch = split_at(branch, old_points)
            # Where the router drew its wire over the start segment, the old piece serves; a second copy
            # would make a loop, and the extractor leaves such a net out.
            branch = [element for element in branch if not covered(element, old_split)]
            splits[name] = len(old_split) - len(old)
            nets[name].elements = old_split
        nets[name].elements.extend(branch)
        added[change] += len(branch)

    # Vias that the router defined in the scratch session and the start lacks
    via_section = re.compile(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", re.M | re.S)
    start_vias = via_section.search(head)
    scratch_vias = via_section.search(scratch_text)
    known = set(re.findall(r"^\s*- (\S+)", start_vias.group(2), re.M)) if start_vias else set()
    extra = []
    if scratch_vias:
        for block in re.split(r"\n(?=\s*- )", scratch_vias.group(2).strip("\n")):
            name = block.split()[1]
            used = any(re.search(rf"\b{re.escape(name)}\b", element)
                       for net_name_ in changes for element in nets[net_name_].elements)
            if name not in known and used:
                extra.append(block)
    if extra:
        if not start_vias:
            fail("the start has no VIAS section for the router's new vias")
        count = int(start_vias.group(1)) + len(extra)
        section = f"VIAS {count} ;\n{start_vias.group(2)}" + "\n".join(extra) + "\nEND VIAS\n"
        head = head[:start_vias.start()] + section + head[start_vias.end():]

    # The DEF writer puts the supply pins first, while release 2.0's database holds them last. Read back in
    # that order, the ECO's database lists its pins as release 2.0's did, so its abstract is written alike.
    pins_section = re.compile(r"^PINS (\d+) ;\n(.*?)^END PINS\n", re.M | re.S)
    match = pins_section.search(head)
    if not match:
        fail("no PINS section")
    blocks = re.split(r"\n(?=\s*- )", match.group(2).strip("\n"))
    supply = [block for block in blocks if re.search(r"\+ USE (POWER|GROUND)", block)]
    signal = [block for block in blocks if block not in supply]
    section = f"PINS {match.group(1)} ;\n" + "\n".join(signal + supply) + "\nEND PINS\n"
    head = head[:match.start()] + section + head[match.end():]

    write_def(arguments.output, head, order, nets, verbatim, tail)
    print(f"SPLICE PASS: {added['gains']} elements added to nets that gain loads, {added['new']} to new nets, "
          f"{added['rewired']} to nets routed again, {len(extra)} new via definitions; "
          f"{sum(splits.values())} old segments split where a branch meets them")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("patch")
    step.add_argument("def_file")
    step.add_argument("--plan", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--pins", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--cuts", required=True)
    step.add_argument("--nets-out", required=True)
    step.add_argument("--output", required=True)
    step = commands.add_parser("splice")
    step.add_argument("def_file")
    step.add_argument("--scratch", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--branches", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"patch": patch, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
