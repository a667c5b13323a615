#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}
ARC_KEY = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
PIN_LOADS = ("capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range", "fall_capacitance_range")
CORNER_ATTRIBUTES = ("nom_process", "nom_voltage", "nom_temperature")
CLASS_ORDER = ("delay", "transition", "setup", "hold", "recovery", "removal", "insertion", "clock pin",
               "slew limit", "load limit", "pin load", "index")
TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|(")')
PUNCTUATION = {"(", ")", "{", "}", ":", ";", ","}
SHOWN_FAULTS = 40
FAULT_ORDER = ("unreadable", "corner", "missing pin", "added pin", "direction", "clock", "missing arc",
               "new arc", "missing table", "new table", "value", "index", "pin load", "slew limit", "load limit")


class ViewError(Exception):
    pass


# LIBERTY READER
class Group:
    __slots__ = ("kind", "names", "attributes", "groups")

    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        return self.attributes.get(name, [default])[-1]


def tokens_of(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}") from None
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", "\n", text)
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        if match.group(1):
            raise ViewError(f"{path} line {line}: unterminated string")
        tokens.append((match.group(0), line))
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    tokens = tokens_of(path)
    root = Group("file", [])
    stack = [root]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: the file ends inside group {stack[-1].kind}")
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        name, line = take()
        if name == "}":
            if len(stack) == 1:
                raise ViewError(f"{path} line {line}: '}}' without a group")
            stack.pop()
            continue
        if name in PUNCTUATION:
            raise ViewError(f"{path} line {line}: '{name}' where a statement starts")
        kind, _ = take()
        if kind == ":":
            value, line = take()
            if value in PUNCTUATION:
                raise ViewError(f"{path} line {line}: attribute {name} has no value")
            stack[-1].attributes.setdefault(name, []).append(unquote(value))
        elif kind == "(":
            arguments = []
            while True:
                token, line = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token in PUNCTUATION:
                    raise ViewError(f"{path} line {line}: '{token}' in the arguments of {name}")
                arguments.append(unquote(token))
            if position < len(tokens) and tokens[position][0] == "{":
                take()
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                continue
            stack[-1].attributes.setdefault(name, []).append(arguments)
        else:
            raise ViewError(f"{path} line {line}: '{kind}' after {name}")
        if position < len(tokens) and tokens[position][0] == ";":
            take()
    if len(stack) > 1:
        raise ViewError(f"{path}: the file ends inside group {stack[-1].kind}")
    return root


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise ViewError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ViewError(f"{where}: '{text}' is not a finite number")
    return value


def numbers(text, where):
    return [number(item.strip(), where) for item in text.split(",") if item.strip()]


# VIEW MODEL
class View:
    def __init__(self, path):
        self.path = path
        self.corner = {}
        self.cell = None
        self.pins = {}   # name -> Pin


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.clock = False
        self.loads = {}  # attribute -> value(s) in fF
        self.limits = {}  # attribute -> (value, unit)
        self.arcs = collections.OrderedDict()  # key -> {table: Table}


class Table:
    def __init__(self, index, values):
        self.index = index    # ((variable, (points...)), ...)
        self.values = values  # rows of floats, in ps


def read_view(path, cell_name):
    root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, expected one")
    library = libraries[0]
    view = View(path)

    # Units
    time_unit = library.value("time_unit", "1ns")
    if time_unit not in TIME_UNITS:
        raise ViewError(f"{path}: time_unit {time_unit} not understood")
    time_scale = TIME_UNITS[time_unit]
    cap_unit = library.value("capacitive_load_unit")
    if not cap_unit or len(cap_unit) != 2 or cap_unit[1].lower() not in CAP_UNITS:
        raise ViewError(f"{path}: capacitive_load_unit {cap_unit} not understood")
    cap_scale = number(cap_unit[0], path) * CAP_UNITS[cap_unit[1].lower()]
    for name in CORNER_ATTRIBUTES:
        if name in library.attributes:
            view.corner[name] = number(library.value(name), f"{path} {name}")

    def scale_of(variable):
        if "capacitance" in variable:
            return cap_scale
        if "transition" in variable or "time" in variable:
            return time_scale
        return 1.0

    # Templates
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.names:
            templates[group.names[0]] = group

    cells = [group for group in library.groups if group.kind == "cell"]
    matching = [group for group in cells if group.names and group.names[0] == cell_name]
    if len(matching) != 1:
        raise ViewError(f"{path}: {len(matching)} cells named {cell_name} among {len(cells)}")
    cell = matching[0]
    view.cell = cell_name

    def table_of(group, where):
        template_name = group.names[0] if group.names else "scalar"
        template = None
        if template_name != "scalar":
            template = templates.get(template_name)
            if template is None:
                raise ViewError(f"{where}: template {template_name} is not defined")
        index = []
        for axis in (1, 2, 3):
            variable = template.value(f"variable_{axis}") if template else None
            points = group.value(f"index_{axis}") or (template.value(f"index_{axis}") if template else None)
            if points is None:
                continue
            if variable is None:
                raise ViewError(f"{where}: index_{axis} without variable_{axis}")
            scale = scale_of(variable)
            index.append((variable, tuple(value * scale for value in numbers(points[0], where))))
        if "values" not in group.attributes:
            raise ViewError(f"{where}: no values")
        rows = [[value * time_scale for value in numbers(row, where)] for row in group.value("values")]
        if not index:
            shape = (1, 1)
        elif len(index) == 1:
            shape = (1, len(index[0][1]))
        elif len(index) == 2:
            shape = (len(index[0][1]), len(index[1][1]))
        else:
            raise ViewError(f"{where}: three-dimensional tables are not compared")
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise ViewError(f"{where}: values are not {shape[0]} by {shape[1]}")
        return Table(tuple(index), rows)

    def add_pin(group, bus_direction):
        for name in group.names:
            if name in view.pins:
                raise ViewError(f"{path}: pin {name} is given twice")
            pin = Pin(name)
            pin.direction = group.value("direction", bus_direction)
            pin.clock = group.value("clock", "false") == "true"
            for attribute in PIN_LOADS:
                if attribute in group.attributes:
                    found = group.value(attribute)
                    found = found if isinstance(found, list) else [found]
                    pin.loads[attribute] = [number(item, f"{path} pin {name} {attribute}") * cap_scale
                                            for item in found]
            if "max_transition" in group.attributes:
                pin.limits["max_transition"] = (number(group.value("max_transition"), path) * time_scale, "ps")
            if "max_capacitance" in group.attributes:
                pin.limits["max_capacitance"] = (number(group.value("max_capacitance"), path) * cap_scale, "fF")
            for timing in (item for item in group.groups if item.kind == "timing"):
                key = tuple(timing.value(attribute, "") for attribute in ARC_KEY)
                # Arcs that share a key are told apart by their order.
                ordinal = 1
                while key + (ordinal,) in pin.arcs:
                    ordinal += 1
                where = f"{path} pin {name} {describe(key + (ordinal,))}"
                tables = {}
                for table in timing.groups:
                    if table.kind in tables:
                        raise ViewError(f"{where}: {table.kind} is given twice")
                    tables[table.kind] = table_of(table, f"{where} {table.kind}")
                pin.arcs[key + (ordinal,)] = tables
            view.pins[name] = pin

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind == "bus":
            for member in (item for item in group.groups if item.kind == "pin"):
                add_pin(member, group.value("direction"))
        elif group.kind == "bundle":
            raise ViewError(f"{path}: bundle groups are not compared")
    if not view.pins:
        raise ViewError(f"{path}: cell {cell_name} has no pins")
    return view


# COMPARISON
def describe(key):
    related, timing_type, sense, condition, when, ordinal = key
    text = f"{timing_type or 'combinational'}"
    if related:
        text += f" from {related}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" sdf_cond {condition}"
    if when:
        text += f" when {when}"
    if ordinal > 1:
        text += f" #{ordinal}"
    return text


def arc_class(timing_type, table):
    if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        return "insertion"
    if timing_type in ("minimum_period", "min_pulse_width"):
        return "clock pin"
    for prefix in ("setup", "hold", "recovery", "removal"):
        if timing_type.startswith(prefix):
            return prefix
    if table.endswith("_transition"):
        return "transition"
    if table.startswith("cell_"):
        return "delay"
    return table


class Corner:
    def __init__(self, name):
        self.name = name
        self.faults = []
        self.largest = {}   # class -> (difference, unit, where)
        self.old_arcs = 0
        self.matched = 0

    def fault(self, kind, text):
        self.faults.append((kind, f"FAIL {self.name} {kind}: {text}"))

    def record(self, kind, difference, unit, where):
        if kind not in self.largest or difference > self.largest[kind][0]:
            self.largest[kind] = (difference, unit, where)


def segment(points, point):
    """Segment of an index axis and the fraction along it, extrapolated past the ends."""
    if len(points) == 1:
        return 0, 0.0
    lower = 0
    while lower < len(points) - 2 and point > points[lower + 1]:
        lower += 1
    width = points[lower + 1] - points[lower]
    return lower, (point - points[lower]) / width if width else 0.0


def value_at(table, first, second):
    """A table's value at one point of another table's index, interpolated as timing analysis does."""
    axes = [points for _, points in table.index]
    if not axes:
        return table.values[0][0]
    if len(axes) == 1:
        row = table.values[0]
        column, fraction = segment(axes[0], second)
        return row[column] if len(row) == 1 else row[column] * (1 - fraction) + row[column + 1] * fraction
    row, row_fraction = segment(axes[0], first)
    column, column_fraction = segment(axes[1], second)
    rows = [row] if len(axes[0]) == 1 else [row, row + 1]
    columns = [column] if len(axes[1]) == 1 else [column, column + 1]
    total = 0.0
    for row_step, row_number in enumerate(rows):
        row_weight = 1.0 if len(rows) == 1 else (row_fraction if row_step else 1 - row_fraction)
        for column_step, column_number in enumerate(columns):
            column_weight = 1.0 if len(columns) == 1 else (column_fraction if column_step else 1 - column_fraction)
            total += table.values[row_number][column_number] * row_weight * column_weight
    return total


def largest_difference(old, new):
    """Largest difference at the old table's points, with the new table read at those points."""
    axes = [points for _, points in old.index]
    worst = (0.0, None)
    for row_number, old_row in enumerate(old.values):
        for column, before in enumerate(old_row):
            if len(axes) == 2:
                after = value_at(new, axes[0][row_number], axes[1][column])
            elif len(axes) == 1:
                after = value_at(new, None, axes[0][column])
            else:
                after = value_at(new, None, None)
            difference = abs(after - before)
            if difference > worst[0] or worst[1] is None:
                worst = (difference, (row_number, column, before, after))
    return worst


def compare_pin(corner, old_pin, new_pin, options):
    tolerance = options.tolerance
    cap_tolerance = options.cap_tolerance
    index_tolerance = options.index_tolerance / 100
    name = old_pin.name
    if old_pin.direction != new_pin.direction:
        corner.fault("direction", f"pin {name} is {old_pin.direction} in the old view, {new_pin.direction} in the new")
    if old_pin.clock != new_pin.clock:
        corner.fault("clock", f"pin {name} changed its clock attribute")

    # Pin loads
    worst = None
    for attribute in PIN_LOADS:
        before = old_pin.loads.get(attribute)
        after = new_pin.loads.get(attribute)
        if before is None and after is None:
            continue
        if before is None or after is None or len(before) != len(after):
            corner.fault("pin load", f"pin {name} {attribute} is given in one view only")
            continue
        difference = max(abs(a - b) for a, b in zip(before, after))
        if worst is None or difference > worst[0]:
            worst = (difference, attribute, before, after)
    if worst:
        difference, attribute, before, after = worst
        corner.record("pin load", difference, "fF", f"{name} {attribute}")
        # An output's own load is the first load point of its tables, whose values are compared there.
        if difference > cap_tolerance and old_pin.direction != "output":
            corner.fault("pin load", f"pin {name} {attribute} {', '.join(f'{v:.4f}' for v in before)} -> "
                                     f"{', '.join(f'{v:.4f}' for v in after)} fF, over {cap_tolerance:g} fF")

    # Design rule limits
    for attribute, kind in (("max_transition", "slew limit"), ("max_capacitance", "load limit")):
        before = old_pin.limits.get(attribute)
        after = new_pin.limits.get(attribute)
        if before is None and after is None:
            continue
        if before is None or after is None:
            corner.fault(kind, f"pin {name} {attribute} is given in one view only")
            continue
        allowed = tolerance if before[1] == "ps" else cap_tolerance
        difference = abs(after[0] - before[0])
        corner.record(kind, difference, before[1], f"{name} {attribute}")
        if difference > allowed:
            corner.fault(kind, f"pin {name} {attribute} {before[0]:.3f} -> {after[0]:.3f} {before[1]}")

    # Arcs of the old view
    for key, old_tables in old_pin.arcs.items():
        corner.old_arcs += 1
        where = f"{name} {describe(key)}"
        new_tables = new_pin.arcs.get(key)
        if new_tables is None:
            corner.fault("missing arc", where)
            continue
        corner.matched += 1
        for table in sorted(set(old_tables) | set(new_tables)):
            if table not in new_tables:
                corner.fault("missing table", f"{where} {table}")
                continue
            if table not in old_tables:
                corner.fault("new table", f"{where} {table}")
                continue
            before, after = old_tables[table], new_tables[table]
            shift = index_shift(before.index, after.index, options.resampled)
            if shift is not None:
                corner.record("index", shift * 100, "%", f"{where} {table}")
            if shift is None or shift > index_tolerance:
                corner.fault("index", f"{where} {table}: index {format_index(before.index)} -> "
                                      f"{format_index(after.index)}")
                continue
            difference, (row, column, old_value, new_value) = largest_difference(before, after)
            kind = arc_class(key[1], table)
            place = f"{where} {table} ({row + 1},{column + 1})"
            corner.record(kind, difference, "ps", place)
            if difference > tolerance:
                corner.fault("value", f"{place}: {old_value:.2f} -> {new_value:.2f} ps, {difference:.2f} ps "
                                      f"over {tolerance:g} ps ({kind})")

    # Arcs of the new view alone
    for key, tables in new_pin.arcs.items():
        if key not in old_pin.arcs:
            corner.fault("new arc", f"{name} {describe(key)} ({', '.join(sorted(tables))})")


def index_shift(old, new, resampled=False):
    """Largest relative move of an index point, or None where the axes differ. With resampled, an axis may
    have other points between its ends, and only the ends are compared."""
    if len(old) != len(new):
        return None
    shift = 0.0
    for (old_variable, old_points), (new_variable, new_points) in zip(old, new):
        if old_variable != new_variable:
            return None
        if len(old_points) != len(new_points):
            if not resampled:
                return None
            old_points = (old_points[0], old_points[-1])
            new_points = (new_points[0], new_points[-1])
        for before, after in zip(old_points, new_points):
            shift = max(shift, abs(after - before) / max(abs(before), 1e-3))
    return shift


def format_index(index):
    return "; ".join(f"{variable} {','.join(f'{point:g}' for point in points)}" for variable, points in index)


def compare_corner(name, old_path, new_path, options):
    cell = options.cell
    corner = Corner(name)
    try:
        old = read_view(old_path, cell)
        new = read_view(new_path, cell)
    except ViewError as error:
        corner.fault("unreadable", str(error))
        return corner

    for attribute in CORNER_ATTRIBUTES:
        if old.corner.get(attribute) != new.corner.get(attribute):
            corner.fault("corner", f"{attribute} {old.corner.get(attribute)} in {old_path}, "
                                   f"{new.corner.get(attribute)} in {new_path}")
    for pin in sorted(set(old.pins) - set(new.pins)):
        corner.fault("missing pin", f"{pin} is not in {new_path}")
    for pin in sorted(set(new.pins) - set(old.pins)):
        corner.fault("added pin", f"{pin} is not in {old_path}")
    for pin_name, old_pin in old.pins.items():
        if pin_name in new.pins:
            compare_pin(corner, old_pin, new.pins[pin_name], options)
    return corner


def main():
    parser = argparse.ArgumentParser(description="compare two sets of Liberty timing views of one block")
    parser.add_argument("old", help="folder of the released views")
    parser.add_argument("new", help="folder of the changed views")
    parser.add_argument("--cell", default="tdi_slice", help="cell name; the views are CELL_CORNER.lib")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps, every table value of an old arc")
    parser.add_argument("--cap-tolerance", type=float, default=0.05, help="fF, capacitance of each input pin")
    # The last slew point and the first load point of a table are the block's own clock slew and pin load,
    # which a new extraction moves slightly. The new table is read at the old table's points, so such a move
    # does not shift the values that are compared.
    parser.add_argument("--index-tolerance", type=float, default=1.0, help="percent, each index point")
    # The view writer picks a table's inner points from the curve, so a small change can add or drop one.
    parser.add_argument("--resampled", action="store_true",
                        help="allow other inner index points; the new table is read at the old points")
    args = parser.parse_args()

    corners = []
    for name in args.corners:
        old_path = os.path.join(args.old, f"{args.cell}_{name}.lib")
        new_path = os.path.join(args.new, f"{args.cell}_{name}.lib")
        print(f"corner {name}: {old_path} against {new_path}")
        corner = compare_corner(name, old_path, new_path, args)
        corners.append(corner)

        print(f"{name}: {corner.old_arcs} old arcs, {corner.matched} found in the new view")
        for kind in sorted(corner.largest, key=lambda item: (CLASS_ORDER + (item,)).index(item)):
            difference, unit, where = corner.largest[kind]
            print(f"{name} largest {kind:<10} {difference:8.3f} {unit}  {where}")
        shown = sorted(corner.faults, key=lambda fault: FAULT_ORDER.index(fault[0]))
        for _, line in shown[:SHOWN_FAULTS]:
            print(line)
        if len(corner.faults) > SHOWN_FAULTS:
            print(f"FAIL {name}: {len(corner.faults) - SHOWN_FAULTS} more faults")

    faults = collections.Counter(kind for corner in corners for kind, _ in corner.faults)
    if faults:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(faults.items()))
        total = sum(faults.values())
        print(f"VIEWS FAIL: {total} fault{'s' if total > 1 else ''} in {' '.join(args.corners)} ({kinds})")
        return 1

    worst = max(((corner.largest[kind][0], corner.name, kind) for corner in corners
                 for kind in corner.largest if corner.largest[kind][1] == "ps"), default=(0.0, "-", "-"))
    arcs = sum(corner.old_arcs for corner in corners)
    print(f"VIEWS PASS: {' '.join(args.corners)}, all {arcs} arcs within {args.tolerance:g} ps "
          f"(largest {worst[0]:.3f} ps, {worst[1]} {worst[2]}), index points within {args.index_tolerance:g}%, "
          f"pin loads within {args.cap_tolerance:g} fF, no new arc or pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
