#!/usr/bin/env python3
import argparse
import re
import sys

CASES = ("good", "moved", "gains_lost", "upper_layer", "m1_wire", "edge_band", "rewired_upper")

# The hand-made ECO: the partial short flag's net gains a spare NAND input, which leaves its group's tie net, and
# a new net joins the group's inverter output to a spare NOR input, which leaves the tie net too.
GAINS_PIN = ("u_merge.partial_short_flag$_DFF_P_", "QN")
TIE_NET = "spare_nc1_low"
GAINED = ("spare_nc1_nand0", "A")
NEW_NET = "eco_case_flag_n"
NEW_PINS = (("spare_nc1_inv", "Y"), ("spare_nc1_nor0", "A"))
REORDERED_EVERY = 997
VERTICAL = re.compile(r"M3 \( (-?\d+) (-?\d+) \) \( \* (-?\d+) \)$")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


class Statement:
    """One net of the NETS section: its connections, its attributes and its wiring elements, one a line"""

    def __init__(self, text):
        head, _, wiring = text.partition("+ ROUTED")
        head_tokens = head.split()
        self.name = head_tokens[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        self.pins = [(inst, pin) for inst, pin in connections]
        self.attributes = " ".join(head.split(")")[-1].split())
        self.elements = []
        if wiring:
            for index, part in enumerate(re.split(r"\n\s*NEW\s+", "ROUTED" + wiring.rstrip().rstrip(";"))):
                part = part.strip()
                if index == 0:
                    part = part[len("ROUTED"):].strip()
                self.elements.append(" ".join(part.split()))

    def text(self):
        lines = ["    - " + " ".join([self.name] + [f"( {inst} {pin} )" for inst, pin in self.pins] +
                                      ([self.attributes] if self.attributes else []))]
        for index, element in enumerate(self.elements):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {element}")
        return "\n".join(lines) + " ;\n"


def reorder(statement):
    """The same wiring in another text order: elements and connections reversed, segment ends swapped"""
    statement.pins.reverse()
    swapped = []
    for element in reversed(statement.elements):
        match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", element)
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            element = f"{layer} ( {x2} {y2} ) ( {x1} {y1} )"
        swapped.append(element)
    statement.elements = swapped


def span(element):
    match = VERTICAL.match(element)
    return abs(int(match.group(3)) - int(match.group(2))) if match else -1


def first_point(statement, layer):
    for element in statement.elements:
        match = re.match(rf"{layer} \( (-?\d+) (-?\d+) \) \(", element)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise SystemExit(f"make_case: net {plain(statement.name)} has no {layer} segment")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="release 2.0's routed DEF")
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--out", required=True, help="the ECO's DEF to write")
    parser.add_argument("--nets-out", required=True, help="the ECO's list of changed nets to write")
    args = parser.parse_args()

    with open(args.def_path, encoding="utf-8") as handle:
        lines = handle.readlines()
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))

    statements = []
    text = []
    for line in lines[start + 1:end]:
        text.append(line)
        if line.rstrip().endswith(";"):
            statements.append(Statement("".join(text)))
            text = []
    by_pin = {(inst, pin): statement for statement in statements for inst, pin in statement.pins}
    by_name = {statement.name: statement for statement in statements}

    gains = by_pin.get((def_name(GAINS_PIN[0]), GAINS_PIN[1]))
    tie = by_name.get(TIE_NET)
    if gains is None or tie is None or any(pin in by_pin for pin in NEW_PINS[:1]):
        raise SystemExit("make_case: the gains net, the tie net or a free inverter output is not in the DEF")

    # GOOD ECO
    gains.pins.append(GAINED)
    x, y = first_point(gains, "M3")
    gains.elements += [f"M3 ( {x} {y + 270} ) ( * {y + 540} )", f"M2 ( {x} {y + 540} ) VIA23",
                       f"M2 ( {x} {y + 540} ) ( {x + 108} * )", f"M1 ( {x + 108} {y + 540} ) VIA12"]
    gains.elements.insert(0, gains.elements.pop())

    # One old wire of the gaining net is written in two pieces, and one of the tie net is cut short
    longest = max(gains.elements, key=span)
    column, low, high = (int(value) for value in VERTICAL.match(longest).groups())
    middle = (low + high) // 2
    pieces = [f"M3 ( {column} {low} ) ( * {middle} )", f"M3 ( {column} {middle} ) ( * {high} )"]
    gains.elements[gains.elements.index(longest):gains.elements.index(longest) + 1] = pieces

    tie.pins = [pin for pin in tie.pins if pin not in (GAINED, NEW_PINS[1])]
    tie_via = next(element for element in tie.elements if element.endswith("VIA12"))
    tie.elements.remove(tie_via)
    cut = next(index for index, element in enumerate(tie.elements) if span(element) > 2)
    column, low, high = (int(value) for value in VERTICAL.match(tie.elements[cut]).groups())
    tie.elements[cut] = f"M3 ( {column} {low} ) ( * {(low + high) // 2} )"

    tie_x, tie_y = first_point(tie, "M3")
    new = Statement(f"    - {NEW_NET} ( {NEW_PINS[0][0]} {NEW_PINS[0][1]} ) ( {NEW_PINS[1][0]} {NEW_PINS[1][1]} ) "
                    f"+ USE SIGNAL\n      + ROUTED M2 ( {tie_x} {tie_y + 270} ) ( {tie_x + 432} * )\n"
                    f"      NEW M1 ( {tie_x} {tie_y + 270} ) VIA12\n"
                    f"      NEW M1 ( {tie_x + 432} {tie_y + 270} ) VIA12 ;\n")

    held = [statement for statement in statements if statement not in (gains, tie)]
    for statement in held[::REORDERED_EVERY]:
        reorder(statement)
    statements.append(statements.pop(0))
    statements.insert(len(statements) // 2, new)

    # ONE FAULT A CASE
    subject = None
    if args.case == "moved":
        victim = next(statement for statement in held[1::REORDERED_EVERY]
                      if any(VERTICAL.match(element) for element in statement.elements))
        index = next(index for index, element in enumerate(victim.elements) if VERTICAL.match(element))
        column, low, high = (int(value) for value in VERTICAL.match(victim.elements[index]).groups())
        victim.elements[index] = f"M3 ( {column + 36} {low} ) ( * {high} )"
        subject = f"rerouted: net {plain(victim.name)}"
    elif args.case == "gains_lost":
        lost = next(element for element in gains.elements if VERTICAL.match(element)
                    and element not in pieces and str(y + 270) not in element)
        gains.elements.remove(lost)
        subject = f"gains: net {plain(gains.name)}"
    elif args.case == "upper_layer":
        new.elements.append(f"M5 ( {tie_x + 432} {tie_y + 270} ) ( * {tie_y + 810} )")
        subject = f"layer: net {NEW_NET}"
    elif args.case == "m1_wire":
        new.elements.append(f"M1 ( {tie_x} {tie_y + 270} ) ( * {tie_y + 540} )")
        subject = f"layer: net {NEW_NET}"
    elif args.case == "edge_band":
        new.elements.append(f"M2 ( {tie_x} 300 ) ( {tie_x + 432} * )")
        subject = f"edge band: net {NEW_NET}"
    elif args.case == "rewired_upper":
        tie.elements.append(f"M5 ( {tie_x} {tie_y} ) ( * {tie_y + 540} )")
        subject = f"layer: net {TIE_NET}"
    tie_change = "rewired" if args.case == "rewired_upper" else "loses"

    # Two stripes of the supply grid change places
    supply = next(index for index, line in enumerate(lines[:start]) if line.startswith("    - VDD ( PIN VDD )"))
    if not (lines[supply + 2].lstrip().startswith("NEW") and lines[supply + 3].lstrip().startswith("NEW")):
        raise SystemExit("make_case: VDD's wiring is not written one element a line")
    lines[supply + 2], lines[supply + 3] = lines[supply + 3], lines[supply + 2]

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.writelines(lines[:start])
        handle.write(f"NETS {len(statements)} ;\n")
        handle.writelines(statement.text() for statement in statements)
        handle.writelines(lines[end:])
    with open(args.nets_out, "w", encoding="utf-8") as handle:
        handle.write("# Generated by tests/cases/wiring/make_case.py\nnet\tchange\tpins\n")
        handle.write(f"{plain(gains.name)}\tgains\t{GAINED[0]}/{GAINED[1]}\n")
        handle.write(f"{TIE_NET}\t{tie_change}\t{GAINED[0]}/{GAINED[1]},{NEW_PINS[1][0]}/{NEW_PINS[1][1]}\n")
        handle.write(f"{NEW_NET}\tnew\t{','.join(f'{inst}/{pin}' for inst, pin in NEW_PINS)}\n")
    print(f"case {args.case}: {len(held[::REORDERED_EVERY])} held nets written in another order")
    if subject:
        print(f"damaged: {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
