#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

GROUP_CELLS = (
    ("tie", "TIELOx1_ASAP7_75t_R"),
    ("dff0", "SDFHx1_ASAP7_75t_R"),
    ("dff1", "SDFHx1_ASAP7_75t_R"),
    ("nand0", "NAND2x1_ASAP7_75t_R"),
    ("nand1", "NAND2x1_ASAP7_75t_R"),
    ("nor0", "NOR2x1_ASAP7_75t_R"),
    ("nor1", "NOR2x1_ASAP7_75t_R"),
    ("aoi", "AOI22x1_ASAP7_75t_R"),
    ("oai", "OAI22x1_ASAP7_75t_R"),
    ("and", "AND2x2_ASAP7_75t_R"),
    ("xor", "XOR2x1_ASAP7_75t_R"),
    ("inv", "INVx2_ASAP7_75t_R"),
    ("buf", "BUFx4_ASAP7_75t_R"),
)
FLOPS = ("dff0", "dff1")
TIE_PIN = "L"
CLOCK_PIN = "CLK"
SCAN_INPUT = "SI"
DISTANCE_LIMIT_UM = 5.0
EPSILON = 1e-6

# Cell kinds on a clock path, by the kit's master names. A cell on the path that is none of these fails.
BUFFER_MASTER = re.compile(r"^(BUFx|HB[0-9]xp)")
INVERTER_MASTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")

PLACEMENT_KEYWORDS = ("PLACED", "FIXED", "COVER")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS",
                    "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT")


class CheckError(Exception):
    pass


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is not a number") from None


# LEF
def read_lef(path, masters):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}") from None

    count = 0
    macro = None
    pin = None
    block = None
    in_geometry = False
    for line_number, raw in enumerate(lines, start=1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path}:{line_number}"
        if block is not None:
            if words == ["END", block]:
                block = None
            continue
        if macro is None:
            if keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                block = keyword
            elif keyword == "MACRO":
                if len(words) != 2:
                    raise CheckError(f"{where}: MACRO line not understood")
                macro = {"name": words[1], "class": None, "size": None, "pins": {}}
            continue

        # Shapes of a PORT or OBS end at a bare END
        if in_geometry:
            if words == ["END"]:
                in_geometry = False
            continue
        if keyword in ("PORT", "OBS"):
            in_geometry = True
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif keyword == "END":
            if len(words) != 2:
                raise CheckError(f"{where}: bare END inside MACRO {macro['name']}")
            if pin is not None and words[1] == pin:
                pin = None
            elif pin is None and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise CheckError(f"{where}: MACRO {macro['name']} has no SIZE")
                for name, details in macro["pins"].items():
                    if details["direction"] is None and details["use"] not in ("POWER", "GROUND"):
                        raise CheckError(f"{where}: pin {name} of {macro['name']} has no DIRECTION")
                masters[macro["name"]] = macro
                count += 1
                macro = None
            else:
                raise CheckError(f"{where}: 'END {words[1]}' inside MACRO {macro['name']}")
        elif pin is not None:
            if keyword in ("DIRECTION", "USE"):
                macro["pins"][pin][keyword.lower()] = words[1]
        elif keyword == "CLASS":
            macro["class"] = words[1]
        elif keyword == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise CheckError(f"{where}: SIZE of {macro['name']} not understood")
            macro["size"] = (number(words[1], where), number(words[3], where))

    if macro is not None:
        raise CheckError(f"{path}: MACRO {macro['name']} has no END")
    if not count:
        raise CheckError(f"{path} holds no MACRO")
    return count


# DEF
class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}  # name: [master, status, x, y, orientation]
        self.ports = {}  # name: [net, direction]
        self.nets = {}  # name: [(instance or None for a port, pin)]
        self.pin_net = {}  # (instance or None, pin): net
        self.declared = {}


def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"{where}: component not understood")
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = "UNPLACED", None, None, None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CheckError(f"{where}: component {name}: '{tokens[index]}' not understood")
        keyword = tokens[index + 1]
        if keyword in PLACEMENT_KEYWORDS:
            fields = tokens[index + 2:index + 7]
            if len(fields) != 5 or fields[0] != "(" or fields[3] != ")":
                raise CheckError(f"{where}: component {name}: placement not understood")
            status = keyword
            x, y = number(fields[1], where), number(fields[2], where)
            orientation = fields[4]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif keyword in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise CheckError(f"{where}: component {name}: '+ {keyword}' not understood")
    return name, [master, status, x, y, orientation]


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"{where}: pin not understood")
    name = tokens[1]
    fields = {}
    for index in range(2, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in ("NET", "DIRECTION", "USE") and index + 2 < len(tokens):
            fields.setdefault(tokens[index + 1], tokens[index + 2])
    if "NET" not in fields:
        raise CheckError(f"{where}: pin {name} has no NET")
    return name, [fields["NET"], fields.get("DIRECTION", "INPUT")]


def parse_connections(tokens, where):
    """Connections of a net up to its first option. Returns the list and whether the options began."""
    connections = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            return connections, True
        if token == "MUSTJOIN":
            index += 1
            continue
        if token != "(":
            raise CheckError(f"{where}: '{token}' in a connection list not understood")
        end = index + 3
        if end < len(tokens) and tokens[end] == "+":
            if tokens[end + 1:end + 2] != ["SYNTHESIZED"]:
                raise CheckError(f"{where}: connection option not understood")
            end += 2
        if end >= len(tokens) or tokens[end] != ")":
            raise CheckError(f"{where}: connection not closed")
        instance, pin = tokens[index + 1], tokens[index + 2]
        connections.append((None if instance == "PIN" else instance, pin))
        index = end + 1
    return connections, False


def read_def(path):
    design = Design()
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None

    section = None
    statement = []
    statement_line = 0
    net = None
    in_options = False
    ended = False
    with handle:
        for line_number, line in enumerate(handle, start=1):
            where = f"{path}:{line_number}"

            # Wiring of a net is skipped line by line
            if net is not None and in_options:
                stripped = line.strip()
                if not stripped.startswith(("NEW ", "+ ")) and stripped != ";":
                    raise CheckError(f"{where}: wiring line not understood: {stripped[:60]}")
                if stripped.endswith(";"):
                    net = None
                    in_options = False
                continue

            tokens = line.replace(";", " ; ").split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if ended:
                raise CheckError(f"{where}: text after END DESIGN")
            if section in SKIPPED_SECTIONS:
                if tokens[:2] == ["END", section]:
                    section = None
                continue
            if ";" in tokens[:-1]:
                raise CheckError(f"{where}: more than one statement on a line")

            if section == "NETS" and net is not None:
                connections, in_options = parse_connections(tokens[:-1] if tokens[-1] == ";" else tokens, where)
                design.nets[net] += connections
                if tokens[-1] == ";":
                    net = None
                    in_options = False
                continue

            if section is not None and tokens[:2] == ["END", section]:
                if statement:
                    raise CheckError(f"{path}:{statement_line}: statement has no end")
                count = {"COMPONENTS": len(design.components), "PINS": len(design.ports),
                         "NETS": len(design.nets)}[section]
                if count != design.declared[section]:
                    raise CheckError(f"{where}: {section} declares {design.declared[section]} entries, holds {count}")
                section = None
                continue

            if section == "NETS":
                if tokens[0] != "-" or len(tokens) < 2:
                    raise CheckError(f"{where}: net not understood: {line.strip()[:60]}")
                net = tokens[1]
                if net in design.nets:
                    raise CheckError(f"{where}: net {net} appears twice")
                design.nets[net] = []
                body = tokens[2:-1] if tokens[-1] == ";" else tokens[2:]
                connections, in_options = parse_connections(body, where)
                design.nets[net] += connections
                if tokens[-1] == ";":
                    net = None
                    in_options = False
                continue

            if section is None and not statement:
                if tokens == ["END", "DESIGN"]:
                    ended = True
                    continue
                if tokens[0] in SKIPPED_SECTIONS:
                    section = tokens[0]
                    continue
            if not statement:
                statement_line = line_number
            statement += tokens
            if statement[-1] != ";":
                continue
            words = statement[:-1]
            statement = []
            where = f"{path}:{statement_line}"

            if section == "COMPONENTS":
                name, component = parse_component(words, where)
                if name in design.components:
                    raise CheckError(f"{where}: component {name} appears twice")
                design.components[name] = component
            elif section == "PINS":
                name, port = parse_pin(words, where)
                if name in design.ports:
                    raise CheckError(f"{where}: pin {name} appears twice")
                design.ports[name] = port
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                if len(words) != 2 or not words[1].isdigit():
                    raise CheckError(f"{where}: section header not understood")
                section = words[0]
                design.declared[section] = int(words[1])
            elif words[0] == "DESIGN":
                design.name = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                    raise CheckError(f"{where}: UNITS not understood")
                design.units = number(words[3], where)
            elif words[0] == "DIEAREA":
                values = [number(word, where) for word in words[1:] if word not in ("(", ")")]
                if len(values) < 4 or len(values) % 2:
                    raise CheckError(f"{where}: DIEAREA not understood")
                design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] in HEADER_STATEMENTS:
                pass
            else:
                raise CheckError(f"{where}: statement '{' '.join(words[:3])}' not understood")

    if statement or net is not None or section is not None:
        raise CheckError(f"{path} ends inside a statement or section")
    if not ended:
        raise CheckError(f"{path} has no END DESIGN")
    for name, present in (("UNITS", design.units), ("DIEAREA", design.die), ("DESIGN", design.name)):
        if present is None:
            raise CheckError(f"{path} has no {name}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.declared:
            raise CheckError(f"{path} has no {section} section")

    for net, connections in design.nets.items():
        for connection in connections:
            instance, pin = connection
            if instance is None and pin not in design.ports:
                raise CheckError(f"{path}: net {net} connects pin {pin}, which PINS does not hold")
            if instance is not None and instance not in design.components:
                raise CheckError(f"{path}: net {net} connects {instance}, which COMPONENTS does not hold")
            if connection in design.pin_net:
                raise CheckError(f"{path}: {connection[0] or 'PIN'} {connection[1]} is on nets "
                                 f"{design.pin_net[connection]} and {net}")
            design.pin_net[connection] = net
    return design


# PLAN AND POINTS
def read_table(path, columns, what):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}") from None
    rows = []
    for line_number, line in enumerate(lines, start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != columns:
            raise CheckError(f"{path}:{line_number}: {len(fields)} fields, {what} lines have {columns}")
        rows.append((line_number, fields))
    if not rows:
        raise CheckError(f"{what} {path} has no entries")
    return rows


def read_plan(path):
    plan = []
    seen = set()
    for line_number, (group, clock, region) in read_table(path, 3, "spare plan"):
        if "_" in group or not group:
            raise CheckError(f"{path}:{line_number}: group name '{group}' has an underscore")
        if group in seen:
            raise CheckError(f"{path}:{line_number}: group {group} planned twice")
        seen.add(group)
        plan.append((group, clock, region))
    return plan


def read_points(path):
    points = {}
    for line_number, (instance, master, x, y) in read_table(path, 4, "spare points"):
        where = f"{path}:{line_number}"
        if instance in points:
            raise CheckError(f"{where}: {instance} has two points")
        points[instance] = (master, number(x, where), number(y, where))
    return points


# ECO LIST
ECO_LIST_HEADER = ("instance", "cell", "function", "inputs", "output")


def pin_net_pair(text, where):
    pin, separator, net = text.partition("=")
    if not separator or not pin or not net or any(character.isspace() for character in text):
        raise CheckError(f"{where}: '{text}' is not PIN=net")
    return pin, net


def read_eco_list(path):
    """Spare cells that a metal-only ECO uses: instance -> cell, function, named inputs, output."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read ECO list {path}: {error}") from None
    if not lines or not lines[0].startswith("# Generated by"):
        raise CheckError(f"{path}:1: the ECO list does not begin with its '# Generated by' line")
    if len(lines) < 2 or tuple(lines[1].split("\t")) != ECO_LIST_HEADER:
        raise CheckError(f"{path}:2: header is not '{' '.join(ECO_LIST_HEADER)}' with tabs")
    used = {}
    for line_number, line in enumerate(lines[2:], start=3):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(ECO_LIST_HEADER) or not all(field.strip() for field in fields):
            raise CheckError(f"{where}: {len(fields)} tab-separated fields, ECO list lines have "
                             f"{len(ECO_LIST_HEADER)}")
        instance, cell, function, inputs, output = (field.strip() for field in fields)
        if instance in used:
            raise CheckError(f"{where}: {instance} is listed twice")
        named = {}
        for item in inputs.split(","):
            pin, net = pin_net_pair(item, where)
            if pin in named:
                raise CheckError(f"{where}: input {pin} of {instance} is named twice")
            named[pin] = net
        used[instance] = {"cell": cell, "function": function, "inputs": named,
                          "output": pin_net_pair(output, where), "where": where}
    return used


# CLOCK TRACE
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters

    def master(self, instance):
        return self.masters[self.design.components[instance][0]]

    def direction(self, connection):
        instance, pin = connection
        if instance is None:
            return self.design.ports[pin][1]
        details = self.master(instance)["pins"].get(pin)
        if details is None:
            raise CheckError(f"{instance} ({self.design.components[instance][0]}) has no pin {pin} in the LEFs")
        return details["direction"]

    def drives(self, connection):
        direction = self.direction(connection)
        if connection[0] is None:
            return direction == "INPUT"
        return direction in ("OUTPUT", "INOUT")

    def drivers(self, net):
        return [connection for connection in self.design.nets[net] if self.drives(connection)]

    def loads(self, net):
        return [connection for connection in self.design.nets[net] if not self.drives(connection)]

    def kind(self, instance):
        master = self.master(instance)
        name = master["name"]
        if master["class"] != "CORE":
            return "macro"
        if CLOCK_GATE_MASTER.match(name):
            return "clock gate"
        if any(details["use"] == "CLOCK" for details in master["pins"].values()):
            return "register"
        signals = [(pin, details["direction"]) for pin, details in master["pins"].items()
                   if details["use"] not in ("POWER", "GROUND")]
        inputs = [pin for pin, direction in signals if direction == "INPUT"]
        if len(signals) == 2 and len(inputs) == 1:
            if BUFFER_MASTER.match(name):
                return "buffer"
            if INVERTER_MASTER.match(name):
                return "inverter"
        return "logic"

    def single_input(self, instance):
        return [pin for pin, details in self.master(instance)["pins"].items()
                if details["direction"] == "INPUT"][0]

    def describe(self, connection):
        instance, pin = connection
        if instance is None:
            return f"port {pin}"
        return f"{instance} {pin} ({self.design.components[instance][0]})"

    def trace_clock(self, net, root):
        """Problems on the way from a clock net back to the port root, and the number of stages"""
        visited = set()
        inverters = 0
        stages = 0
        current = net
        while True:
            if current in visited:
                return [f"clock path through {current} is a loop"], stages
            visited.add(current)
            drivers = self.drivers(current)
            if not drivers:
                return [f"clock net {current} has no driver"], stages
            if len(drivers) > 1:
                return [f"clock net {current} has {len(drivers)} drivers"], stages
            instance, pin = drivers[0]
            if instance is None:
                if pin != root:
                    return [f"clock path reaches port {pin}, not the planned clock {root}"], stages
                if inverters % 2:
                    plural = "s" if inverters > 1 else ""
                    return [f"clock path from {root} passes {inverters} inverter{plural}, an odd count"], stages
                return [], stages
            kind = self.kind(instance)
            if kind == "clock gate":
                return [f"CLK net {net} is gated by {self.describe(drivers[0])}"], stages
            if kind == "macro":
                return [f"CLK net {net} is driven through macro {self.describe(drivers[0])}"], stages
            if kind not in ("buffer", "inverter"):
                return [f"CLK net {net} is driven through {self.describe(drivers[0])}, "
                        f"which is not a buffer or inverter"], stages
            inverters += kind == "inverter"
            stages += 1
            source = (instance, self.single_input(instance))
            current = self.design.pin_net.get(source)
            if current is None:
                return [f"clock path stops at the open input of {self.describe(source)}"], stages

    def leaf_problems(self, net):
        """Problems of a spare flop's leaf net, and the number of functional registers on it"""
        problems = []
        registers = 0
        for connection in self.loads(net):
            instance, pin = connection
            if instance is None:
                problems.append(f"CLK net {net} leaves at port {pin}")
                continue
            kind = self.kind(instance)
            if kind == "macro":
                problems.append(f"CLK net {net} reaches macro pin {self.describe(connection)}")
            elif kind == "clock gate":
                problems.append(f"CLK net {net} reaches clock-gate input {self.describe(connection)}")
            elif kind == "register":
                if self.master(instance)["pins"][pin]["use"] != "CLOCK":
                    problems.append(f"CLK net {net} reaches data pin {self.describe(connection)}")
                elif not instance.startswith("spare_"):
                    registers += 1
            elif kind in ("buffer", "inverter") and self.open_output(instance):
                pass
            else:
                problems.append(f"CLK net {net} is not a register leaf, it drives {self.describe(connection)}")
        if registers == 0:
            problems.append(f"CLK net {net} clocks no functional register")
        return problems, registers

    def open_output(self, instance):
        """A cell whose outputs all have no net or a net of their own only"""
        for pin, details in self.master(instance)["pins"].items():
            if details["direction"] != "OUTPUT":
                continue
            net = self.design.pin_net.get((instance, pin))
            if net is not None and len(self.design.nets[net]) > 1:
                return False
        return True


# SPARE CHECKS
def used_problems(netlist, name, cell, row, tie_net):
    """A used spare against its row of the ECO list: its cell, each named input and its output."""
    design = netlist.design
    master = netlist.master(name)
    problems = []
    if design.components[name][0] != row["cell"]:
        problems.append(f"is {design.components[name][0]} in the DEF, {row['cell']} in the ECO list")
    for pin, listed in sorted(row["inputs"].items()):
        details = master["pins"].get(pin)
        if details is None or details["direction"] != "INPUT" or (cell in FLOPS and pin == CLOCK_PIN):
            problems.append(f"the ECO list names {pin}, which is not a data input of {master['name']}")
            continue
        net = design.pin_net.get((name, pin))
        if net is None:
            problems.append(f"named input {pin} is floating, the ECO list names net {listed}")
        elif net == tie_net:
            problems.append(f"named input {pin} is still on its tie net {net}, the ECO list names net {listed}")
        elif net != listed:
            problems.append(f"named input {pin} is on net {net}, the ECO list names net {listed}")
        elif len(netlist.drivers(net)) != 1:
            problems.append(f"named input {pin} is on net {net}, which has {len(netlist.drivers(net))} drivers")
    pin, listed = row["output"]
    details = master["pins"].get(pin)
    if details is None or details["direction"] != "OUTPUT":
        problems.append(f"the ECO list names output {pin}, which is not an output of {master['name']}")
        return problems
    net = design.pin_net.get((name, pin))
    if net != listed:
        problems.append(f"output {pin} is on net {net or 'none'}, the ECO list names net {listed}")
    elif not [connection for connection in design.nets[net] if connection != (name, pin)]:
        problems.append(f"output {pin} on net {net} drives nothing, though the ECO list uses it")
    return problems


def check_spares(design, masters, plan, points, edge_band, used=None):
    netlist = Netlist(design, masters)
    units = design.units
    problems = []
    rows = []
    clock_use = {}

    unknown = sorted({component[0] for component in design.components.values() if component[0] not in masters})
    if unknown:
        raise CheckError(f"masters not in the LEFs: {', '.join(unknown[:8])}"
                         + (f" and {len(unknown) - 8} more" if len(unknown) > 8 else ""))

    planned = set()
    for group, _, _ in plan:
        planned.update(f"spare_{group}_{cell}" for cell, _ in GROUP_CELLS)
    for name in sorted(design.components):
        if name.startswith("spare_") and name not in planned:
            problems.append((name, "is not a cell of any planned group"))
    for name in sorted(points):
        if name not in planned:
            problems.append((name, "has a designed point but is not a cell of any planned group"))
    eco = used is not None
    used = used or {}
    for name, row in sorted(used.items()):
        if name not in planned:
            problems.append((name, f"is in the ECO list ({row['where']}) but is not a cell of any planned group"))
        elif name.endswith("_tie"):
            problems.append((name, f"is in the ECO list ({row['where']}), but a tie cell is not for use"))

    groups_found = 0
    for group, clock, _ in plan:
        names = {cell: f"spare_{group}_{cell}" for cell, _ in GROUP_CELLS}
        missing = [names[cell] for cell, _ in GROUP_CELLS if names[cell] not in design.components]
        if len(missing) == len(GROUP_CELLS):
            problems.append((f"group {group}", f"missing, none of its cells is in the DEF ({', '.join(missing)})"))
            continue
        groups_found += 1
        if clock not in design.ports:
            problems.append((f"group {group}", f"planned clock {clock} is not a port of {design.name}"))
        for name in missing:
            problems.append((name, "missing"))

        present = {}
        for cell, expected in GROUP_CELLS:
            name = names[cell]
            if name not in design.components:
                continue
            master = design.components[name][0]
            if master != expected:
                problems.append((name, f"is {master}, not {expected}"))
                continue
            present[cell] = name

        # Tie net
        tie_net = None
        if "tie" in present:
            tie_net = design.pin_net.get((present["tie"], TIE_PIN))
            if tie_net is None:
                problems.append((present["tie"], f"output {TIE_PIN} has no net"))
            else:
                members = [names[cell] for cell, _ in GROUP_CELLS[1:] if names[cell] in design.components]
                group_inputs = {(name, pin) for name in members
                                for pin, details in masters[design.components[name][0]]["pins"].items()
                                if details["direction"] == "INPUT"}
                for connection in design.nets[tie_net]:
                    if connection == (present["tie"], TIE_PIN):
                        continue
                    if connection not in group_inputs or connection[1] == CLOCK_PIN:
                        problems.append((present["tie"], f"tie net {tie_net} also reaches "
                                                         f"{netlist.describe(connection)}"))

        for cell, name in present.items():
            master_name, status, x, y, orientation = design.components[name]
            master = masters[master_name]

            # Place
            point = points.get(name)
            distance = None
            if status not in ("PLACED", "FIXED"):
                problems.append((name, f"is {status.lower()}"))
            elif point is None:
                problems.append((name, "has no designed point"))
            else:
                if point[0] != master_name:
                    problems.append((name, f"designed as {point[0]} but placed as {master_name}"))
                distance = math.hypot(x / units - point[1], y / units - point[2])
                if distance > DISTANCE_LIMIT_UM + EPSILON:
                    problems.append((name, f"stands {distance:.2f} um from its designed point "
                                           f"({point[1]:.3f}, {point[2]:.3f}), more than {DISTANCE_LIMIT_UM:g} um"))
            if status in ("PLACED", "FIXED") and edge_band > 0:
                height = master["size"][0 if orientation in ("E", "W", "FE", "FW") else 1]
                bottom = y / units
                top = bottom + height
                die_bottom, die_top = design.die[1] / units, design.die[3] / units
                if bottom < die_bottom + edge_band - EPSILON or top > die_top - edge_band + EPSILON:
                    edge = "south" if bottom < die_bottom + edge_band else "north"
                    problems.append((name, f"spans y {bottom:.3f} to {top:.3f} um, inside the {edge_band:g} um "
                                           f"band of the {edge} edge"))

            if cell == "tie":
                rows.append((name, master_name, x, y, orientation, "-", point, distance))
                continue

            # Inputs and outputs
            row = used.get(name)
            if row is not None:
                problems += [(name, message) for message in used_problems(netlist, name, cell, row, tie_net)]
            for pin, details in master["pins"].items():
                if details["use"] in ("POWER", "GROUND") or (row is not None and pin in row["inputs"]):
                    continue
                if row is not None and pin == row["output"][0]:
                    continue
                net = design.pin_net.get((name, pin))
                if details["direction"] == "INPUT" and not (cell in FLOPS and pin == CLOCK_PIN):
                    if net is None:
                        problems.append((name, f"input {pin} is floating"))
                    elif net != tie_net:
                        drivers = netlist.drivers(net)
                        source = ", ".join(netlist.describe(driver) for driver in drivers) or "nothing"
                        message = f"input {pin} is on net {net} (driven by {source}), not on its tie net"
                        if cell in FLOPS and pin == SCAN_INPUT:
                            message += ", so the flop is in a scan chain"
                        if row is not None:
                            message += ", and the ECO list does not name it"
                        problems.append((name, message))
                elif details["direction"] == "OUTPUT" and net is not None:
                    others = [connection for connection in design.nets[net] if connection != (name, pin)]
                    if others:
                        loads = ", ".join(netlist.describe(connection) for connection in others[:3])
                        more = f" and {len(others) - 3} more" if len(others) > 3 else ""
                        message = f"output {pin} has a load on net {net}: {loads}{more}"
                        if cell in FLOPS:
                            message += ", so the flop is in use or in a scan chain"
                        if eco:
                            message += ", but the ECO list does not name this spare"
                        problems.append((name, message))

            # Clock
            clock_net = "-"
            if cell in FLOPS:
                net = design.pin_net.get((name, CLOCK_PIN))
                if net is None:
                    problems.append((name, f"{CLOCK_PIN} is floating"))
                else:
                    clock_net = net
                    trace, stages = netlist.trace_clock(net, clock)
                    leaf, registers = netlist.leaf_problems(net)
                    problems += [(name, message) for message in trace + leaf]
                    use = clock_use.setdefault(clock, {})
                    use.setdefault(net, [0, registers, stages])[0] += 1
            rows.append((name, master_name, x, y, orientation, clock_net, point, distance))

    return problems, rows, clock_use, groups_found


def count(value, noun):
    return f"{value} {noun}{'' if value == 1 else 's'}"


def span(values):
    values = sorted(values)
    return f"{values[0]}" if values[0] == values[-1] else f"{values[0]} to {values[-1]}"


def write_map(path, rows, units, arguments, used=None):
    columns = ("instance", "cell", "x_um", "y_um", "orientation", "clock_net", "designed_x_um", "designed_y_um",
               "distance_um") + (("function",) if used is not None else ())
    sources = arguments.def_file + (f", {arguments.eco_list}" if used is not None else "")
    with open(path + ".new", "w", encoding="utf-8") as handle:
        handle.write(f"# Generated by scripts/check_spares.py from {sources} and {arguments.points}; "
                     f"spare cells of {arguments.level}\n")
        handle.write("\t".join(columns) + "\n")
        for name, master, x, y, orientation, clock_net, point, distance in rows:
            fields = [name, master, f"{x / units:.3f}", f"{y / units:.3f}", orientation, clock_net,
                      f"{point[1]:.3f}", f"{point[2]:.3f}", f"{distance:.3f}"]
            if used is not None:
                fields.append(used[name]["function"] if name in used else "-")
            handle.write("\t".join(fields) + "\n")
    os.replace(path + ".new", path)


def group_counts(plan, design, used):
    """Used and free cells of each group, by kind (the two flops, NANDs and NORs count as one kind each)."""
    kinds = []
    for cell, _ in GROUP_CELLS[1:]:
        kind = cell.rstrip("0123456789")
        if kind not in kinds:
            kinds.append(kind)
    counts = []
    for group, _, region in plan:
        free = dict.fromkeys(kinds, 0)
        taken = 0
        for cell, _ in GROUP_CELLS[1:]:
            name = f"spare_{group}_{cell}"
            if name not in design.components:
                continue
            if name in used:
                taken += 1
            else:
                free[cell.rstrip("0123456789")] += 1
        counts.append((group, region, taken, free))
    return kinds, counts


def write_groups(path, plan, design, used, arguments):
    kinds, counts = group_counts(plan, design, used)
    with open(path + ".new", "w", encoding="utf-8") as handle:
        handle.write(f"# Generated by scripts/check_spares.py from {arguments.def_file}"
                     f"{', ' + arguments.eco_list if arguments.eco_list else ''}; spare cells left in each group "
                     f"of {arguments.level}\n")
        handle.write("\t".join(("group", "region", "used", "left") + tuple(f"{kind}_left" for kind in kinds)) + "\n")
        for group, region, taken, free in counts:
            handle.write("\t".join([group, region, str(taken), str(sum(free.values()))]
                                   + [str(free[kind]) for kind in kinds]) + "\n")
    os.replace(path + ".new", path)
    return counts


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a final DEF against their plan")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--plan", required=True, help="committed spare plan of the level")
    parser.add_argument("--points", required=True, help="designed points written by the layout")
    parser.add_argument("--map", required=True, help="spare map to write")
    parser.add_argument("--level", required=True, help="level name for the result line")
    parser.add_argument("--edge-band", type=float, default=0.0,
                        help="um along the north and south die edges that no spare may overlap")
    parser.add_argument("--eco-list", help="spare cells that a metal-only ECO uses, with the inputs it connects")
    parser.add_argument("--groups", help="table of the cells left in each group to write")
    args = parser.parse_args()

    level = args.level
    for path in (args.map, args.groups):
        if path and os.path.exists(path):
            os.remove(path)
    used = None
    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        plan = read_plan(args.plan)
        points = read_points(args.points)
        if args.eco_list:
            used = read_eco_list(args.eco_list)
        design = read_def(args.def_file)
        print(f"{args.def_file}: design {design.name}, {len(design.components)} components, "
              f"{len(design.nets)} nets, {len(design.ports)} ports")
        problems, rows, clock_use, groups_found = check_spares(design, masters, plan, points, args.edge_band,
                                                               used)
    except CheckError as error:
        print(f"SPARES FAIL: {level} {error}")
        return 1

    for subject, message in problems:
        print(f"FAIL {subject}: {message}")

    # SUMMARY
    regions = {}
    for _, _, region in plan:
        regions[region] = regions.get(region, 0) + 1
    print(f"groups: {groups_found} of {len(plan)} planned ("
          + ", ".join(f"{region} {count}" for region, count in regions.items()) + ")")
    print(f"cells: {len(rows)} of {len(plan) * len(GROUP_CELLS)}")
    placed = [row for row in rows if row[7] is not None]
    if placed:
        worst = max(placed, key=lambda row: row[7])
        print(f"largest distance from the designed point: {worst[7]:.3f} um ({worst[0]})")
    for clock, nets in sorted(clock_use.items()):
        flops = sum(entry[0] for entry in nets.values())
        registers = span(entry[1] for entry in nets.values())
        stages = span(entry[2] for entry in nets.values())
        print(f"clock {clock}: {count(flops, 'spare flop')} on {count(len(nets), 'leaf net')}, "
              f"{registers} functional registers a net, {stages} buffer stages from the port")
    if args.edge_band > 0:
        print(f"edge band: {args.edge_band:g} um along the north and south edges")
    if used is not None:
        groups = sorted({name.split("_")[1] for name in used if name.count("_") >= 2})
        print(f"ECO list {args.eco_list}: {count(len(used), 'used spare')} in "
              f"{count(len(groups), 'group')} ({', '.join(groups) or 'none'})")
        for name, row in sorted(used.items()):
            inputs = ",".join(f"{pin}={net}" for pin, net in sorted(row["inputs"].items()))
            print(f"used {name} {row['cell']} {row['function']}: {inputs} -> {'='.join(row['output'])}")

    if problems:
        subjects = sorted({subject for subject, _ in problems})
        print(f"SPARES FAIL: {level} {count(len(problems), 'problem')} at {count(len(subjects), 'place')} "
              f"({', '.join(subjects[:4])}{' ...' if len(subjects) > 4 else ''})")
        return 1

    write_map(args.map, rows, design.units, args, used)
    written = f"map {args.map}"
    if args.groups:
        counts = write_groups(args.groups, plan, design, used or {}, args)
        fewest = min(counts, key=lambda entry: (sum(entry[3].values()), entry[0]))
        print(f"cells left: {sum(sum(entry[3].values()) for entry in counts)} in {len(counts)} groups, "
              f"fewest in {fewest[0]} ({sum(fewest[3].values())})")
        written += f", groups {args.groups}"
    largest = max(row[7] for row in rows)
    nets = sum(len(entry) for entry in clock_use.values())
    in_use = f", {count(len(used), 'used spare')} as listed" if used is not None else ""
    print(f"SPARES PASS: {level} {len(plan)} groups, {len(rows)} cells{in_use}, largest distance {largest:.2f} um, "
          f"flops on {nets} leaf nets, {written}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
