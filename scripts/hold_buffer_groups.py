#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

from check_spares import CheckError, Netlist, read_def, read_lef

HOLD_NAME = re.compile(r"^hold[0-9]+$")

# Cones wider than this are cut and named by the terminals found so far.
CONE_LIMIT = 400
GROUPS_SHOWN = 3

# Ports by their function in the top's pin list
PORT_GROUPS = (
    (re.compile(r"^(samp[0-9]+)_"), r"port \1"),
    (re.compile(r"^line_strobe$"), "port line_strobe"),
    (re.compile(r"^scan_(in|out)\b"), r"port scan_\1"),
    (re.compile(r"^scan_(en|mode)$"), "port scan control"),
    (re.compile(r"^status_"), "port status"),
    (re.compile(r"^pix_"), "port pix"),
    (re.compile(r"^rst_"), "port reset"),
)

REGISTER_PINS = {"SI": "scan input", "SE": "scan enable"}


def unit_of(instance):
    """Hierarchy down to the first unit instance (u_*), so that generate loops keep their index"""
    parts = instance.replace("\\", "").split(".")[:-1]
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return ".".join(parts) or None


def port_group(name):
    for pattern, group in PORT_GROUPS:
        match = pattern.search(name)
        if match:
            return match.expand(group)
    return "port " + re.sub(r"\[.*", "", name)


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.design = netlist.design
        self.top = netlist.design.name

    def terminal(self, connection):
        """Group of a start or end pin, or None where the cone goes on through logic"""
        instance, pin = connection
        if instance is None:
            return port_group(pin)
        master = self.netlist.master(instance)
        kind = self.netlist.kind(instance)
        if kind == "macro":
            if master["class"] == "BLOCK" and master["name"].startswith("fakeram"):
                return f"{unit_of(instance)} RAM"
            return f"{instance} {pin.split('_')[0]}"
        if kind in ("register", "clock gate"):
            unit = unit_of(instance) or self.top
            if kind == "clock gate":
                return f"{unit} clock gate"
            return f"{unit} {REGISTER_PINS.get(pin, 'register')}"
        return None

    def inputs(self, instance):
        pins = self.netlist.master(instance)["pins"]
        return [(instance, pin) for pin, details in pins.items()
                if details["direction"] == "INPUT" and details["use"] not in ("POWER", "GROUND", "CLOCK")]

    def outputs(self, instance):
        pins = self.netlist.master(instance)["pins"]
        return [(instance, pin) for pin, details in pins.items()
                if details["direction"] in ("OUTPUT", "INOUT") and details["use"] not in ("POWER", "GROUND")]

    def net_of(self, connection):
        return self.design.pin_net.get(connection)

    def driver(self, net):
        drivers = self.netlist.drivers(net)
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def starts(self, buffer):
        groups, seen, queue = set(), set(), deque(self.inputs(buffer))
        while queue:
            net = self.net_of(queue.popleft())
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver(net)
            group = self.terminal(driver)
            if group is not None:
                groups.add(group)
            elif len(seen) > CONE_LIMIT:
                groups.add("wide cone")
            else:
                queue.extend(self.inputs(driver[0]))
        return groups

    def ends(self, buffer):
        groups, pins, seen = set(), set(), set()
        queue = deque(self.outputs(buffer))
        while queue:
            net = self.net_of(queue.popleft())
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in self.netlist.loads(net):
                group = self.terminal(load)
                if group is not None:
                    groups.add(group)
                    pins.add(load)
                elif len(seen) > CONE_LIMIT:
                    groups.add("wide cone")
                else:
                    queue.extend(self.outputs(load[0]))
        return groups, pins


def label(groups):
    if not groups:
        return "none"
    names = sorted(groups)
    if len(names) > GROUPS_SHOWN:
        return " + ".join(names[:GROUPS_SHOWN]) + f" + {len(names) - GROUPS_SHOWN} more"
    return " + ".join(names)


def hold_buffers(design):
    return {name for name in design.components if HOLD_NAME.match(name)}


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a routed top by start and end group")
    parser.add_argument("def_file", help="routed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeatable")
    parser.add_argument("--before", help="DEF of an earlier stage; its hold buffers are counted apart")
    parser.add_argument("--tsv", help="table to write as well")
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        design = read_def(args.def_file)
        missing = sorted({master for master, *_ in design.components.values() if master not in masters})
        if missing:
            raise CheckError(f"masters not in the LEFs: {', '.join(missing[:5])}")
        earlier = hold_buffers(read_def(args.before)) if args.before else set()
        netlist = Netlist(design, masters)
        tracer = Tracer(netlist)
        buffers = hold_buffers(design)
        rows = {}
        for buffer in sorted(buffers):
            if netlist.kind(buffer) not in ("buffer", "inverter"):
                raise CheckError(f"{buffer} ({design.components[buffer][0]}) is not a buffer")
            start = label(tracer.starts(buffer))
            end_groups, end_pins = tracer.ends(buffer)
            row = rows.setdefault((start, label(end_groups)), [0, 0, set()])
            row[0 if buffer in earlier else 1] += 1
            row[2] |= end_pins
    except CheckError as error:
        print(f"HOLD_BUFFERS FAIL: {args.def_file}: {error}")
        return 1

    # TABLE
    kept = len(buffers & earlier)
    removed = len(earlier - buffers)
    header = ("start group", "end group", "earlier", "added", "end pins") if args.before else \
        ("start group", "end group", "buffers", "end pins")
    lines = []
    for (start, end), (old, new, pins) in sorted(rows.items(), key=lambda item: (-sum(item[1][:2]), item[0])):
        counts = (old, new) if args.before else (old + new,)
        lines.append((start, end) + tuple(str(count) for count in counts) + (str(len(pins)),))
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    for row in [header] + lines:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    if args.tsv:
        try:
            with open(args.tsv, "w", encoding="utf-8") as handle:
                for row in [header] + lines:
                    handle.write("\t".join(row) + "\n")
        except OSError as error:
            print(f"HOLD_BUFFERS FAIL: cannot write {args.tsv}: {error}")
            return 1

    summary = f"{len(buffers)} hold buffers in {len(rows)} groups"
    if args.before:
        summary += f", {kept} of them in {args.before}, {len(buffers) - kept} added, {removed} removed"
    print(f"HOLD_BUFFERS: {args.def_file}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
