#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_ORDER = "SENW"

# Pin shapes are given about the pin's placement point and turned with its orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise PinError(f"{where}: '{token}' is not a whole number") from None


# DEF
def read_def(path):
    """Units, die box and the PINS section's statements of a DEF, without its larger sections."""
    units = None
    die = None
    statements = []
    try:
        with open(path, encoding="utf-8") as handle:
            in_pins = False
            text = []
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if in_pins:
                    if words[:2] == ["END", "PINS"]:
                        break
                    text.append(line)
                elif words[0] == "UNITS":
                    units = integer(words[3], f"{path} UNITS")
                elif words[0] == "DIEAREA":
                    numbers = [integer(word, f"{path} DIEAREA") for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise PinError(f"{path}: DIEAREA is not a rectangle")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    in_pins = True
            else:
                raise PinError(f"{path} has no complete PINS section")
    except (OSError, UnicodeDecodeError) as error:
        raise PinError(f"cannot read {path}: {error}") from None
    if units is None or die is None:
        raise PinError(f"{path} has no UNITS or DIEAREA ahead of its pins")
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            statements.append(words)
    return units, die, statements


def pin_entry(words, where):
    """Name, direction, use and placed shapes of one PINS statement."""
    if words[0] != "-" or len(words) < 2:
        raise PinError(f"{where}: statement does not start with '- name'")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise PinError(f"{where}: unexpected '{words[index]}' in pin {pin['name']}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if pending:
                raise PinError(f"{where}: pin {pin['name']} has shapes without a placement")
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [words[i] for i in range(index, index + 8)]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise PinError(f"{where}: shape of pin {pin['name']} not understood")
            x0, y0, x1, y1 = (integer(numbers[i], where) for i in (1, 2, 5, 6))
            pending.append((layer, x0, y0, x1, y1))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise PinError(f"{where}: placement of pin {pin['name']} not understood")
            x, y = integer(words[index + 1], where), integer(words[index + 2], where)
            orientation = words[index + 4]
            if orientation not in ORIENTATIONS:
                raise PinError(f"{where}: pin {pin['name']} has orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in pending:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            pending = []
            index += 5
        else:
            raise PinError(f"{where}: pin {pin['name']} has '+ {keyword}', which is not read")
    if pending:
        raise PinError(f"{where}: pin {pin['name']} has shapes without a placement")
    return pin


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = [edge for edge, touches in
             (("W", x0 == die[0]), ("S", y0 == die[1]), ("E", x1 == die[2]), ("N", y1 == die[3])) if touches]
    return edges


def main():
    parser = argparse.ArgumentParser(description="pin order of a block from its final DEF")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        units, die, statements = read_def(args.def_file)
        pins = [pin_entry(words, args.def_file) for words in statements]
    except PinError as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1

    decimals = next(k for k in range(7) if 10 ** k % units == 0 or k == 6)
    rows = []
    errors = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            errors.append(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
            continue
        shape = pin["shapes"][0]
        edges = edge_of(shape, die)
        if len(edges) != 1:
            errors.append(f"signal pin {pin['name']} touches {len(edges)} edges of the die")
            continue
        edge = edges[0]
        along = shape[1] if edge in "SN" else shape[2]
        rows.append((EDGE_ORDER.index(edge), along, pin["name"], pin["direction"], edge, shape))
    if errors:
        for error in errors:
            print(f"pin_order: {args.def_file}: {error}", file=sys.stderr)
        return 1

    def um(value, origin):
        return f"{(value - origin) / units:.{decimals}f}"

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(f"# Generated by scripts/pin_order.py from {args.def_file}; do not edit.\n")
        handle.write("# pin direction edge layer x_low y_low x_high y_high (um from the south-west corner)\n")
        for _, _, name, direction, edge, (layer, x0, y0, x1, y1) in sorted(rows):
            handle.write(f"{name} {direction} {edge} {layer} "
                         f"{um(x0, die[0])} {um(y0, die[1])} {um(x1, die[0])} {um(y1, die[1])}\n")
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[4] == edge)}" for edge in EDGE_ORDER)
    print(f"pin_order: {len(rows)} signal pins ({counts}) to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
