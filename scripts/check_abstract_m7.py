#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

LAYER = "M7"
GROUP_TRACKS = 192
RESERVED_TRACKS = 64
EPSILON = 1e-6


class CheckError(Exception):
    pass


def tokens_of(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def number(token):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"'{token}' is not a number") from None


# TECHNOLOGY LEF
def layer_rules(tech_path):
    tokens = tokens_of(tech_path)
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "LAYER" and tokens[index + 1] == LAYER and (index == 0 or tokens[index - 1] != "END"):
            start = index + 2
            break
    if start is None:
        raise CheckError(f"{tech_path} has no LAYER {LAYER}")
    end = start
    while end < len(tokens) - 1 and not (tokens[end] == "END" and tokens[end + 1] == LAYER):
        end += 1

    fields = {}
    statement = []
    for token in tokens[start:end]:
        if token == ";":
            if statement:
                fields.setdefault(statement[0], statement[1:])
            statement = []
        else:
            statement.append(token)

    for name in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
        if name not in fields:
            raise CheckError(f"LAYER {LAYER} in {tech_path} has no {name}")
    if fields["DIRECTION"][0] != "VERTICAL":
        raise CheckError(f"LAYER {LAYER} in {tech_path} is not vertical")

    rules = {
        "pitch": number(fields["PITCH"][0]),
        "width": number(fields["WIDTH"][0]),
        "spacing": [(0.0, number(fields["SPACING"][0]))],
    }

    # A layer without OFFSET has its first track half a pitch from the origin (LEF default).
    if "OFFSET" in fields:
        rules["offset"] = number(fields["OFFSET"][0])
        rules["offset_source"] = "OFFSET"
    else:
        rules["offset"] = rules["pitch"] / 2
        rules["offset_source"] = "half the pitch, no OFFSET given"

    # Wide shapes take the spacing of their width. The reserved track runs the whole height, so the
    # largest parallel run length of the table applies.
    if "SPACINGTABLE" in fields:
        words = fields["SPACINGTABLE"]
        if not words or words[0] != "PARALLELRUNLENGTH":
            raise CheckError(f"spacing table of {LAYER} not understood: {' '.join(words)}")
        runs = []
        index = 1
        while index < len(words) and words[index] != "WIDTH":
            runs.append(number(words[index]))
            index += 1
        entries = []
        while index < len(words):
            values = words[index + 1:index + 2 + len(runs)]
            if words[index] != "WIDTH" or len(values) != len(runs) + 1:
                raise CheckError(f"spacing table of {LAYER} not understood: {' '.join(words)}")
            entries.append((number(values[0]), number(values[-1])))
            index += 2 + len(runs)
        if not runs or not entries:
            raise CheckError(f"spacing table of {LAYER} is empty")
        rules["spacing"] = entries
    return rules


def spacing_for(rules, width):
    value = rules["spacing"][0][1]
    for threshold, spacing in rules["spacing"]:
        if width >= threshold - EPSILON:
            value = spacing
    return value


# ABSTRACT
def read_abstract(path, macro_name):
    tokens = tokens_of(path)
    macros = {}
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        if position >= len(tokens):
            raise CheckError(f"{path}: statement '{' '.join(words[:6])}' has no end")
        position += 1
        return words

    def geometry(owner):
        """Shapes of a PORT or OBS up to its END, as (layer, x0, y0, x1, y1)."""
        nonlocal position
        shapes = []
        layer = None
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: {owner} has no END")
            word = tokens[position]
            if word == "END":
                position += 1
                return shapes
            words = statement()
            keyword = words[0]
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if "ITERATE" in values:
                    raise CheckError(f"{path}: {owner} uses ITERATE, which is not read")
                points = [number(value) for value in values]
                if len(points) < 4 or len(points) % 2:
                    raise CheckError(f"{path}: {owner} has a malformed {keyword}")
                xs, ys = points[0::2], points[1::2]
                if layer is None:
                    raise CheckError(f"{path}: {owner} has a shape before any LAYER")
                # A polygon counts as its bounding box, which can only overstate a conflict.
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "PATH":
                raise CheckError(f"{path}: {owner} uses PATH, which is not read")
            elif keyword == "VIA":
                raise CheckError(f"{path}: {owner} places a VIA, which is not read")
            elif keyword in ("WIDTH", "CLASS"):
                pass
            else:
                raise CheckError(f"{path}: {owner} has an unknown statement '{' '.join(words[:4])}'")

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"origin": (0.0, 0.0), "size": None, "shapes": [], "pins": {}}
            while True:
                if position >= len(tokens):
                    raise CheckError(f"{path}: MACRO {name} has no END")
                word = tokens[position]
                if word == "END":
                    if tokens[position + 1] != name:
                        raise CheckError(f"{path}: MACRO {name} ends as {tokens[position + 1]}")
                    position += 2
                    break
                if word == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    details = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while not (tokens[position] == "END" and tokens[position + 1] == pin):
                        if tokens[position] == "PORT":
                            position += 1
                            for shape in geometry(f"PIN {pin}"):
                                macro["shapes"].append(("PIN " + pin,) + shape)
                                details["shapes"].append(shape)
                        else:
                            words = statement()
                            if words and words[0] in ("DIRECTION", "USE"):
                                details[words[0].lower()] = " ".join(words[1:])
                        if position >= len(tokens) - 1:
                            raise CheckError(f"{path}: PIN {pin} has no END")
                    macro["pins"][pin] = details
                    position += 2
                elif word == "OBS":
                    position += 1
                    for shape in geometry("OBS"):
                        macro["shapes"].append(("OBS",) + shape)
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise CheckError(f"{path}: SIZE of {name} not understood")
                        macro["size"] = (number(words[1]), number(words[3]))
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (number(words[1]), number(words[2]))
            macros[name] = macro
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
            break
        elif word in ("PROPERTYDEFINITIONS", "UNITS"):
            while tokens[position] != "END":
                position += 1
            position += 2
        elif word == "SITE":
            name = tokens[position + 1]
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                position += 1
            position += 2
        else:
            statement()

    if macro_name not in macros:
        raise CheckError(f"{path} has no MACRO {macro_name} (found: {', '.join(sorted(macros)) or 'none'})")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {macro_name} has no SIZE")
    return macro


# TRACKS
def blocked_tracks(rules, macro):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    pitch = rules["pitch"]
    half_wire = rules["width"] / 2

    reserved = []
    track = 0
    while True:
        center = rules["offset"] + track * pitch
        if center > width + EPSILON:
            break
        if track % GROUP_TRACKS < RESERVED_TRACKS:
            reserved.append((track, center))
        track += 1

    conflicts = {}
    shapes = [shape for shape in macro["shapes"] if shape[1] == LAYER]
    for owner, _, x0, y0, x1, y1 in shapes:
        x0 += origin_x
        x1 += origin_x
        spacing = spacing_for(rules, max(min(x1 - x0, y1 - y0), rules["width"]))
        first = math.ceil((x0 - half_wire - spacing - rules["offset"]) / pitch - EPSILON)
        last = math.floor((x1 + half_wire + spacing - rules["offset"]) / pitch + EPSILON)
        for track in range(max(first, 0), last + 1):
            center = rules["offset"] + track * pitch
            if track % GROUP_TRACKS >= RESERVED_TRACKS or center > width + EPSILON:
                continue
            gap = max(x0 - (center + half_wire), (center - half_wire) - x1)
            if gap < spacing - EPSILON:
                conflicts.setdefault(track, []).append((owner, x0, y0 + origin_y, x1, y1 + origin_y))
    return reserved, conflicts


def main():
    parser = argparse.ArgumentParser(description="reserved M7 tracks of a block abstract")
    parser.add_argument("abstracts", nargs="+", help="LEF abstracts of the block, one a revision")
    parser.add_argument("--macro", default="heather_tdi", help="macro to check")
    parser.add_argument("--tech-lef", default=None, help="technology LEF (default: from FLOW_HOME)")
    args = parser.parse_args()

    tech = args.tech_lef
    if tech is None:
        if not os.environ.get("FLOW_HOME"):
            print("ABSTRACT_M7 FAIL: FLOW_HOME is not set and no --tech-lef given")
            return 1
        tech = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")

    try:
        rules = layer_rules(tech)
    except CheckError as error:
        print(f"ABSTRACT_M7 FAIL: {error}")
        return 1
    print(f"{LAYER}: pitch {rules['pitch']:g} um, offset {rules['offset']:g} um ({rules['offset_source']}), "
          f"wire {rules['width']:g} um, spacing {', '.join(f'{s:g}' for _, s in rules['spacing'])} um")

    failed = 0
    for path in args.abstracts:
        try:
            macro = read_abstract(path, args.macro)
            reserved, conflicts = blocked_tracks(rules, macro)
        except CheckError as error:
            print(f"ABSTRACT_M7 FAIL {path}: {error}")
            failed += 1
            continue

        width, height = macro["size"]
        groups = width / (GROUP_TRACKS * rules["pitch"])
        shapes = sum(1 for shape in macro["shapes"] if shape[1] == LAYER)
        for track in sorted(conflicts)[:10]:
            owner, x0, y0, x1, y1 = conflicts[track][0]
            print(f"  track {track} at x {rules['offset'] + track * rules['pitch']:.3f}: "
                  f"{owner} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}"
                  + (f" and {len(conflicts[track]) - 1} more" if len(conflicts[track]) > 1 else ""))
        if len(conflicts) > 10:
            print(f"  ... {len(conflicts) - 10} more blocked tracks")
        if abs(groups - round(groups)) > EPSILON:
            print(f"  note: width {width:g} um is {groups:.3f} groups of {GROUP_TRACKS} tracks")
        verdict = "FAIL" if conflicts or not reserved else "PASS"
        print(f"ABSTRACT_M7 {verdict} {path}: {len(conflicts)} of {len(reserved)} reserved tracks blocked "
              f"({shapes} {LAYER} shapes, block {width:g} x {height:g} um)")
        if verdict == "FAIL":
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
