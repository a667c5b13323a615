#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_abstract_m7 as abstract  # noqa: E402

# Revision B is exactly the floor of 92% of revision A's rows high, so that it gives up at least 8% of the
# height and less than one row more.
HEIGHT_PERCENT = 92
NORTH_PREFIXES = ("scan_", "status_")
EDGE_NAMES = {"S": "south", "E": "east", "N": "north", "W": "west"}
EPSILON = 1e-6
CheckError = abstract.CheckError


def rect_text(rect):
    return " ".join(f"{value:.3f}" for value in rect)


# PLATFORM
def row_height(path, site):
    tokens = abstract.tokens_of(path)
    for index in range(len(tokens) - 2):
        if tokens[index] == "SITE" and tokens[index + 1] == site and tokens[index + 2] != ";":
            end = index + 2
            while end < len(tokens) - 1 and not (tokens[end] == "END" and tokens[end + 1] == site):
                if tokens[end] == "SIZE" and tokens[end + 2] == "BY":
                    return abstract.number(tokens[end + 3])
                end += 1
            raise CheckError(f"SITE {site} in {path} has no SIZE")
    raise CheckError(f"{path} defines no SITE {site}")


# PIN ORDER FILE
def read_pin_order(path):
    pins = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 8 or words[2] not in EDGE_NAMES:
            raise CheckError(f"{path} line {number} not understood: {line.strip()}")
        name, direction, edge, layer = words[:4]
        if name in pins:
            raise CheckError(f"{path} line {number}: pin {name} is listed twice")
        pins[name] = {"direction": direction, "edge": edge, "layer": layer,
                      "rect": tuple(abstract.number(word) for word in words[4:])}
    if not pins:
        raise CheckError(f"{path} lists no pin")
    return pins


# ABSTRACT AT THE CHIP ORIGIN
def placed(macro, shape):
    layer, x0, y0, x1, y1 = shape
    origin_x, origin_y = macro["origin"]
    return layer, x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y


def edges_of(macro, rect):
    width, height = macro["size"]
    x0, y0, x1, y1 = rect
    touches = {"W": abs(x0) < EPSILON, "S": abs(y0) < EPSILON,
               "E": abs(x1 - width) < EPSILON, "N": abs(y1 - height) < EPSILON}
    return {edge for edge, touching in touches.items() if touching}


def signal_pins(label, macro, fail):
    """Each signal pin with its direction, use, placed shapes and the one edge that they touch."""
    pins = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = sorted(placed(macro, shape) for shape in pin["shapes"])
        edges = set().union(*(edges_of(macro, shape[1:]) for shape in shapes)) if shapes else set()
        if not shapes:
            fail(f"{label}: pin {name} has no shape")
        elif not edges:
            fail(f"{label}: pin {name} lies on no edge ({shapes[0][0]} {rect_text(shapes[0][1:])})")
        elif len(edges) > 1:
            fail(f"{label}: pin {name} touches the {' and '.join(EDGE_NAMES[e] for e in sorted(edges))} edges")
        direction = (pin["direction"] or "").split()[:1]
        pins[name] = {"direction": direction[0] if direction else None, "use": pin["use"], "shapes": shapes,
                      "edge": next(iter(edges)) if len(edges) == 1 else None}
    return pins


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    return all(a[0] == b[0] and all(abs(p - q) < EPSILON for p, q in zip(a[1:], b[1:]))
               for a, b in zip(first, second))


def shapes_text(shapes):
    return "; ".join(f"{shape[0]} {rect_text(shape[1:])}" for shape in shapes) or "no shape"


# CHECKS OF ONE REVISION
def check_revision(label, macro, order, rules, fail):
    width, height = macro["size"]

    for owner, *shape in macro["shapes"]:
        layer, x0, y0, x1, y1 = placed(macro, shape)
        if x0 < -EPSILON or y0 < -EPSILON or x1 > width + EPSILON or y1 > height + EPSILON:
            fail(f"{label}: {owner} {layer} {rect_text((x0, y0, x1, y1))} lies outside the outline "
                 f"{width:g} x {height:g}")

    pins = signal_pins(label, macro, fail)
    for name, pin in sorted(pins.items()):
        north_pin = name.startswith(NORTH_PREFIXES)
        if north_pin and pin["edge"] not in (None, "N"):
            fail(f"{label}: pin {name} is on the {EDGE_NAMES[pin['edge']]} edge, not the north edge")
        elif not north_pin and pin["edge"] == "N":
            fail(f"{label}: pin {name} is on the north edge, which holds only scan and status pins")

    for name in sorted(set(pins) | set(order)):
        if name not in order:
            fail(f"{label}: pin {name} is missing from the pin order file")
            continue
        if name not in pins:
            fail(f"{label}: pin {name} of the pin order file is missing from the abstract")
            continue
        pin, listed = pins[name], order[name]
        expected = [(listed["layer"],) + listed["rect"]]
        if pin["direction"] != listed["direction"] or pin["edge"] != listed["edge"] \
                or not same_shapes(pin["shapes"], expected):
            fail(f"{label}: pin {name} is {pin['direction']} {pin['edge'] or 'off the edges'} "
                 f"{shapes_text(pin['shapes'])} in the abstract, {listed['direction']} {listed['edge']} "
                 f"{shapes_text(expected)} in the pin order file")

    reserved, conflicts = abstract.blocked_tracks(rules, macro)
    if not reserved:
        fail(f"{label}: the outline holds no reserved M7 track")
    blockers = {}
    for track, owners in conflicts.items():
        for owner, *rect in owners:
            blockers.setdefault((owner, tuple(rect)), []).append(track)
    for (owner, rect), tracks in sorted(blockers.items()):
        fail(f"{label}: {owner} M7 {rect_text(rect)} blocks reserved M7 track"
             + (f" {tracks[0]}" if len(tracks) == 1 else f"s {min(tracks)} to {max(tracks)} ({len(tracks)} tracks)"))

    counts = ", ".join(f"{edge} {sum(1 for pin in pins.values() if pin['edge'] == edge)}" for edge in "SENW")
    print(f"{label}: {width:g} x {height:g} um, {len(pins)} signal pins ({counts}), "
          f"{len(reserved) - len(conflicts)} of {len(reserved)} reserved M7 tracks open")
    return pins


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
    parser = argparse.ArgumentParser(description="drop-in check of both revisions' abstracts at one chip origin")
    parser.add_argument("abstract_a")
    parser.add_argument("pins_a", help="pin order file of revision A")
    parser.add_argument("abstract_b")
    parser.add_argument("pins_b", help="pin order file of revision B")
    parser.add_argument("--macro", default="heather_tdi")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "asap7_tech_1x_201209.lef"))
    parser.add_argument("--site-lef", default=os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"),
                        help="cell LEF that defines the row site")
    parser.add_argument("--site", default="asap7sc7p5t")
    args = parser.parse_args()

    findings = []

    def fail(text):
        findings.append(text)
        print(f"FAIL {text}")

    def verdict():
        print(f"DROPIN FAIL: {len(findings)} findings" if findings else "DROPIN PASS")
        return 1 if findings else 0

    # PLATFORM
    try:
        rules = abstract.layer_rules(args.tech_lef)
        row = row_height(args.site_lef, args.site)
    except CheckError as error:
        fail(str(error))
        return verdict()
    group = abstract.GROUP_TRACKS * rules["pitch"]
    print(f"platform: row {row:g} um, M7 pitch {rules['pitch']:g} um, group of {abstract.GROUP_TRACKS} tracks "
          f"{group:g} um")

    # REVISIONS
    revisions = {}
    for label, lef, pins in (("A", args.abstract_a, args.pins_a), ("B", args.abstract_b, args.pins_b)):
        try:
            macro = abstract.read_abstract(lef, args.macro)
            order = read_pin_order(pins)
        except CheckError as error:
            fail(f"{label}: {error}")
            continue
        width, height = macro["size"]
        rows = height / row
        if abs(rows - round(rows)) > EPSILON:
            fail(f"{label}: height {height:g} um is {rows:.3f} rows of {row:g} um, not a whole number")
        groups = width / group
        if abs(groups - round(groups)) > EPSILON:
            fail(f"{label}: width {width:g} um is {groups:.3f} groups of {group:g} um, not a whole number")
        revisions[label] = {"macro": macro, "rows": round(rows),
                            "pins": check_revision(label, macro, order, rules, fail)}
    if len(revisions) < 2:
        return verdict()

    # OUTLINE
    # Both abstracts are placed in R0 with their origin on the chip origin, so the outlines share the
    # south-west corner where the ORIGIN statements agree.
    a, b = revisions["A"], revisions["B"]
    if a["macro"]["origin"] != b["macro"]["origin"]:
        fail(f"B: ORIGIN {b['macro']['origin']} moves the south-west corner off A's {a['macro']['origin']}")
    if abs(a["macro"]["size"][0] - b["macro"]["size"][0]) > EPSILON:
        fail(f"B: width {b['macro']['size'][0]:g} um differs from A's {a['macro']['size'][0]:g} um")
    rows_b = HEIGHT_PERCENT * a["rows"] // 100
    if b["rows"] != rows_b:
        fail(f"B: {b['rows']} rows high, where the floor of 0.{HEIGHT_PERCENT} x {a['rows']} rows of A is {rows_b}")
    print(f"outline: A {a['rows']} rows, B {b['rows']} rows (rule {rows_b}), both at the chip origin")

    # SOUTH, EAST AND WEST PINS
    side_a = {name for name, pin in a["pins"].items() if pin["edge"] in ("S", "E", "W")}
    side_b = {name for name, pin in b["pins"].items() if pin["edge"] in ("S", "E", "W")}
    for name in sorted(side_a | side_b):
        first, second = a["pins"].get(name), b["pins"].get(name)
        if first is None or second is None:
            fail(f"pin {name} is missing from {'A' if first is None else 'B'}")
            continue
        differences = [field for field in ("direction", "use") if first[field] != second[field]]
        if [shape[0] for shape in first["shapes"]] != [shape[0] for shape in second["shapes"]]:
            differences.append("layer")
        if not same_shapes([("",) + shape[1:] for shape in first["shapes"]],
                           [("",) + shape[1:] for shape in second["shapes"]]):
            differences.append("rectangle")
        if differences:
            fail(f"pin {name} differs in {' and '.join(differences)}: {first['direction']} {first['use']} "
                 f"{shapes_text(first['shapes'])} in A, {second['direction']} {second['use']} "
                 f"{shapes_text(second['shapes'])} in B")
    print(f"side pins: {len(side_a)} on the south, east and west edges of A, {len(side_b)} of B")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
