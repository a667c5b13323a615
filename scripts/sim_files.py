#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
MODEL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = ("R", "L", "SL")
MACRO_MODELS = ("tb/models/fakeregfile_128x64.v", "tb/models/fakeram_256x64.v")


def fail(message):
    print(f"sim_files: {message}", file=sys.stderr)
    sys.exit(1)


# CELL MODELS
# The kit has behavioural models for RVT only. The LVT and SLVT cells behave the same, so each model
# is copied under the other flavours' names. Every model file repeats the same primitives, so they
# are kept once.
def write_cells(output):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    sources = []
    for group in MODEL_GROUPS:
        found = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(found) != 1:
            fail(f"expected one {group} RVT model in {os.path.join(flow_home, KIT_MODELS)}, found {len(found)}")
        sources.append(found[0])
    # Taps, fillers and decaps of a placed netlist have empty models.
    physical = os.path.join(flow_home, KIT_MODELS, "empty.v")
    if not os.path.isfile(physical):
        fail(f"missing {physical}")
    sources.append(physical)

    primitives = {}
    modules = []
    primitive_block = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
    for source in sources:
        with open(source, encoding="utf-8") as handle:
            text = handle.read()
        for match in primitive_block.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        modules.append(primitive_block.sub("", text))

    cell_names = re.compile(r"_ASAP7_75t_R\b")
    with open(output + ".new", "w", encoding="utf-8") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n\n".join(primitives.values()) + "\n\n")
        for flavour in FLAVOURS:
            for text in modules:
                handle.write(cell_names.sub(f"_ASAP7_75t_{flavour}", text) + "\n")
    os.replace(output + ".new", output)
    print(f"{output}: {len(primitives)} primitives, {len(sources)} model files in {len(FLAVOURS)} flavours")


# FILE LISTS
def rtl_sources(rtl_dir):
    try:
        with open("design.json", encoding="utf-8") as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read design.json: {error}")
    sources = []
    for path in design["files"]:
        if rtl_dir and path.startswith("rtl/"):
            path = os.path.join(rtl_dir, path[len("rtl/"):])
        sources.append(path)
    return sources


def write_list(output, sources):
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    with open(output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(sources) + "\n")
    print(f"{output}: {len(sources)} files")


def main():
    parser = argparse.ArgumentParser(description="cell models and source lists for the simulator")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="write the kit's cell models in every flavour")
    cells.add_argument("output")

    rtl = commands.add_parser("rtl", help="source list of the RTL")
    rtl.add_argument("output")
    rtl.add_argument("--cells", required=True, help="cell models written by 'cells'")
    rtl.add_argument("--rtl-dir", default=None, help="folder that stands in for rtl/")
    rtl.add_argument("bench", nargs="+")

    gates = commands.add_parser("gates", help="source list of gate netlists")
    gates.add_argument("output")
    gates.add_argument("--cells", required=True)
    gates.add_argument("--netlist", action="append", required=True)
    gates.add_argument("bench", nargs="+")

    args = parser.parse_args()
    if args.command == "cells":
        write_cells(args.output)
    elif args.command == "rtl":
        write_list(args.output, [args.cells, *MACRO_MODELS, *rtl_sources(args.rtl_dir), *args.bench])
    else:
        write_list(args.output, [args.cells, *MACRO_MODELS, *args.netlist, *args.bench])
    return 0


if __name__ == "__main__":
    sys.exit(main())
