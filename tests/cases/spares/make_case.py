#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_spares  # noqa: E402

CASES = ("missing_group", "gated_clock", "loaded_output")
ECO_CASES = ("named_input_tied", "unlisted_load")


def distance(design, first, second):
    a, b = design.components[first], design.components[second]
    return math.hypot(a[2] - b[2], a[3] - b[3])


def nearest(design, origin, names):
    names = [name for name in names if design.components[name][2] is not None]
    if not names:
        return None
    return min(names, key=lambda name: (distance(design, origin, name), name))


# DAMAGE
def missing_group(design, group):
    """The group's components, every connection to them and the nets that this leaves empty"""
    prefix = f"spare_{group}_"
    removed = {name for name in design.components if name.startswith(prefix)}
    if not removed:
        raise SystemExit(f"make_case: group {group} has no components in the DEF")
    connections = {connection for connection in design.pin_net if connection[0] in removed}
    emptied = {net for net, members in design.nets.items() if members and all(member in connections
                                                                            for member in members)}
    return {"components": removed, "connections": connections, "nets": emptied, "add": {}, "new": {},
            "subject": f"group {group}"}


def gated_clock(design, group, macro_master):
    """One spare flop's CLK moves to the nearest clock gate output that clocks a macro"""
    flop = f"spare_{group}_dff0"
    old_net = design.pin_net.get((flop, "CLK"))
    if flop not in design.components or old_net is None:
        raise SystemExit(f"make_case: {flop} or its CLK net is not in the DEF")
    gates = {}
    for (instance, pin), net in design.pin_net.items():
        if instance is None or pin != "GCLK" or not design.components[instance][0].startswith("ICG"):
            continue
        if any(member[0] is not None and design.components[member[0]][0] == macro_master
               for member in design.nets[net]):
            gates[instance] = net
    gate = nearest(design, flop, gates)
    if gate is None:
        raise SystemExit(f"make_case: no clock gate output reaches a {macro_master}")
    connection = (flop, "CLK")
    return {"components": set(), "connections": {connection}, "nets": set(), "add": {gates[gate]: [connection]},
            "new": {}, "subject": flop, "note": f"CLK from {old_net} to {gates[gate]}, the output of {gate}"}


def loaded_output(design, group):
    """The D input of the nearest functional scan register moves onto a spare gate's output"""
    gate = f"spare_{group}_nand0"
    if gate not in design.components:
        raise SystemExit(f"make_case: {gate} is not in the DEF")
    registers = [name for name in design.components if not name.startswith("spare_")
                 and design.components[name][0].startswith("SDFH") and (name, "D") in design.pin_net]
    register = nearest(design, gate, registers)
    if register is None:
        raise SystemExit("make_case: no functional register with a D input")
    load = (register, "D")
    output = (gate, "Y")
    net = design.pin_net.get(output)
    damage = {"components": set(), "connections": {load}, "nets": set(), "add": {}, "new": {},
              "subject": gate, "note": f"{register} D from {design.pin_net[load]} to the output Y of {gate}"}
    if net is None:
        damage["new"]["spare_case_load"] = [output, load]
    else:
        damage["add"][net] = [load]
    return damage


# DAMAGE TO A METAL-ONLY ECO
def named_input_tied(design, used):
    """One named input of a used spare goes back onto its group's tie net. The first input in the list whose
    net keeps a load without it is taken, so that its driver still passes."""
    for name, row in used.items():
        if name not in design.components:
            continue
        group = name.split("_")[1]
        tie_net = design.pin_net.get((f"spare_{group}_tie", check_spares.TIE_PIN))
        for pin, net in row["inputs"].items():
            connection = (name, pin)
            if tie_net is None or design.pin_net.get(connection) != net:
                continue
            if len([member for member in design.nets[net] if member != connection]) < 2:
                continue
            return {"components": set(), "connections": {connection}, "nets": set(),
                    "add": {tie_net: [connection]}, "new": {}, "subject": name,
                    "note": f"{name} {pin} from {net} back to the tie net {tie_net}"}
    raise SystemExit("make_case: no named input of the ECO list keeps a load on its net without it")


def unlisted_load(design, used):
    """The list loses the first used spare whose output has a load."""
    for name, row in used.items():
        pin, net = row["output"]
        if design.pin_net.get((name, pin)) == net and len(design.nets[net]) > 1:
            return name
    raise SystemExit("make_case: no spare of the ECO list drives a load")


def write_list(source, target, dropped):
    with open(source, encoding="utf-8") as read, open(target + ".new", "w", encoding="utf-8") as write:
        for line in read:
            if dropped is None or line.split("\t", 1)[0] != dropped:
                write.write(line)
    os.replace(target + ".new", target)


# REWRITE
def connection_text(connection):
    instance, pin = connection
    return f"( {'PIN' if instance is None else instance} {pin} )"


def rewrite_connections(tokens, removed):
    kept = []
    index = 0
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            end = tokens.index(")", index)
            instance = None if tokens[index + 1] == "PIN" else tokens[index + 1]
            if (instance, tokens[index + 2]) not in removed:
                kept += tokens[index:end + 1]
            index = end + 1
        else:
            kept.append(tokens[index])
            index += 1
    return kept, tokens[index:]


def write_case(source, target, design, damage):
    components = len(design.components) - len(damage["components"])
    nets = len(design.nets) - len(damage["nets"]) + len(damage["new"])
    edits = {"components": 0, "rewritten": 0, "nets": 0}
    section = None
    skipping = False
    header = None
    with open(source, encoding="utf-8") as read, open(target + ".new", "w", encoding="utf-8") as write:
        for line in read:
            tokens = line.split()
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue

            if header is not None:
                header.append(line)
                if "+" in tokens or line.rstrip().endswith(";"):
                    write.write(net_header(header, damage))
                    header = None
                continue

            if tokens[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {components} ;\n"
                section = "COMPONENTS"
            elif tokens[:1] == ["NETS"]:
                line = f"NETS {nets} ;\n"
                section = "NETS"
            elif tokens[:1] == ["END"] and tokens[1:2] == [section]:
                if section == "NETS":
                    for name, members in damage["new"].items():
                        write.write(f"    - {name} {' '.join(map(connection_text, members))} + USE SIGNAL ;\n")
                        edits["nets"] += 1
                section = None
            elif section == "COMPONENTS" and tokens[:1] == ["-"] and tokens[1] in damage["components"]:
                edits["components"] += 1
                skipping = not line.rstrip().endswith(";")
                continue
            elif section == "NETS" and tokens[:1] == ["-"]:
                name = tokens[1]
                if name in damage["nets"]:
                    edits["nets"] += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
                members = design.nets[name]
                if damage["add"].get(name) or any(member in damage["connections"] for member in members):
                    edits["rewritten"] += 1
                    header = [line]
                    if "+" in tokens or line.rstrip().endswith(";"):
                        write.write(net_header(header, damage))
                        header = None
                    continue
            write.write(line)
    os.replace(target + ".new", target)
    return edits


def net_header(lines, damage):
    """The net's name and connections on one line, then its options as they were"""
    tokens = " ".join(lines).replace(";", " ; ").split()
    name = tokens[1]
    kept, rest = rewrite_connections(tokens[2:], damage["connections"])
    for connection in damage["add"].get(name, []):
        kept += connection_text(connection).split()
    return f"    - {name} {' '.join(kept + rest)}\n"


def main():
    parser = argparse.ArgumentParser(description="a damaged copy of a final DEF with spare cells")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the slice")
    parser.add_argument("--plan", required=True, help="spare plan of the level")
    parser.add_argument("--case", required=True, choices=CASES + ECO_CASES)
    parser.add_argument("--macro", default="fakeregfile_128x64", help="macro master behind the gated clock")
    parser.add_argument("--out", help="damaged DEF to write")
    parser.add_argument("--eco-list", help="list of the spares that the ECO uses, for the ECO's cases")
    parser.add_argument("--out-list", help="copy of the ECO list to write, for the ECO's cases")
    args = parser.parse_args()

    eco = args.case in ECO_CASES
    if eco and not (args.eco_list and args.out_list):
        raise SystemExit(f"make_case: case {args.case} needs --eco-list and --out-list")
    if not args.out and args.case != "unlisted_load":
        raise SystemExit(f"make_case: case {args.case} needs --out")
    try:
        plan = check_spares.read_plan(args.plan)
        design = check_spares.read_def(args.def_file)
        used = check_spares.read_eco_list(args.eco_list) if eco else None
    except check_spares.CheckError as error:
        raise SystemExit(f"make_case: {error}")

    # The list loses a row and the DEF stays as it is
    if args.case == "unlisted_load":
        dropped = unlisted_load(design, used)
        write_list(args.eco_list, args.out_list, dropped)
        print(f"case {args.case}: {dropped} ({used[dropped]['function']}) left out of the list, the DEF unchanged")
        print(f"damaged: {dropped}")
        return 0

    # The first group of the plan takes the damage
    group = plan[0][0]
    if args.case == "missing_group":
        damage = missing_group(design, group)
    elif args.case == "gated_clock":
        damage = gated_clock(design, group, args.macro)
    elif args.case == "loaded_output":
        damage = loaded_output(design, group)
    else:
        damage = named_input_tied(design, used)
        write_list(args.eco_list, args.out_list, None)

    edits = write_case(args.def_file, args.out, design, damage)
    rewritten = {design.pin_net[connection] for connection in damage["connections"]} - damage["nets"]
    expected = {"components": len(damage["components"]), "rewritten": len(rewritten | set(damage["add"])),
                "nets": len(damage["nets"]) + len(damage["new"])}
    for kind, count in expected.items():
        if edits[kind] != count:
            raise SystemExit(f"make_case: {edits[kind]} {kind} edited, {count} expected")
    note = f": {damage['note']}" if "note" in damage else ""
    print(f"case {args.case}{note} ({edits['components']} components removed, {edits['rewritten']} nets "
          f"rewritten, {edits['nets']} nets removed or added)")
    print(f"damaged: {damage['subject']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
