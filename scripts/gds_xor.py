#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change on M1 to M4 may draw on these masks. Every other layer, the base layers below M1 and
# V4 and all above it included, must stay equal.
CHANGE_MASKS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")

LAYOUTS = {}


class XorError(Exception):
    pass


# LAYER NAMES
def layer_names(paths):
    """Name of each layer and datatype: layer properties (.lyp) read like '19 / 0 M1 drawing', and a
    technology's layer map (.lyt) like 'M1 : 19/0'. The first file that names a layer gives its name."""
    names = {}
    for path in paths:
        try:
            if path.endswith(".lyp"):
                found = {}
                for properties in ElementTree.parse(path).getroot().iter("properties"):
                    source = re.match(r"(\d+)/(\d+)@", properties.findtext("source") or "")
                    name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
                    if source and name:
                        found[(int(source[1]), int(source[2]))] = name
            else:
                with open(path, encoding="utf-8") as handle:
                    found = {(int(layer), int(datatype)): name for name, layer, datatype in
                             re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())}
        except (OSError, ElementTree.ParseError) as error:
            raise XorError(f"cannot read {path}: {error}") from None
        if not found:
            raise XorError(f"{path} names no layer")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


# LAYOUTS
def read_layout(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise XorError(f"cannot read {path}: {str(error).splitlines()[0]}") from None
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise XorError(f"{path} has no cell {top}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise XorError(f"{path} has {len(tops)} top cells; name one with --top")
        cell = tops[0]
    return layout, cell


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def flat_region(side, key):
    layout, cell = LAYOUTS[side]
    index = layout.find_layer(*key)
    region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def xor(key):
    old, new = flat_region("old", key), flat_region("new", key)
    difference = old ^ new
    return key, old.count(), new.count(), difference.count(), difference.area()


# REPORT
def write_table(path, rows, header):
    part = f"{path}.{os.getpid()}"
    with open(part, "w", encoding="utf-8") as handle:
        handle.write(header)
        handle.write("layer\tdatatype\tname\tmask\trole\told_polygons\tnew_polygons\txor_polygons\txor_um2\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    os.replace(part, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="release 2.0's slice GDS")
    parser.add_argument("new", help="the ECO's slice GDS")
    parser.add_argument("--layers", nargs="+", required=True,
                        help="the kit's KLayout layer properties (.lyp) and technology (.lyt)")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--table", help="write the XOR of every layer and datatype")
    args = parser.parse_args()

    try:
        names = layer_names(args.layers)
        LAYOUTS["old"] = read_layout(args.old, args.top)
        LAYOUTS["new"] = read_layout(args.new, args.top)
    except XorError as error:
        print(f"GDSXOR FAIL: {error}")
        return 1
    old_dbu, new_dbu = LAYOUTS["old"][0].dbu, LAYOUTS["new"][0].dbu
    if abs(old_dbu - new_dbu) > 1e-12:
        print(f"GDSXOR FAIL: database units differ ({old_dbu:g} and {new_dbu:g} um)")
        return 1
    for side, path in (("old", args.old), ("new", args.new)):
        layout, cell = LAYOUTS[side]
        print(f"{side} {path}: top cell {cell.name}, {len(layer_keys(layout))} layers, database unit {layout.dbu:g} um")
    print(f"layer names from {' '.join(args.layers)}")

    # Each worker forks with both layouts already read, and flattens one layer of both sides at a time.
    keys = sorted(layer_keys(LAYOUTS["old"][0]) | layer_keys(LAYOUTS["new"][0]))
    if args.jobs > 1:
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            results = sorted(pool.imap_unordered(xor, keys))
    else:
        results = [xor(key) for key in keys]

    rows = []
    changed = []
    failures = []
    print(f"{'layer':<16} {'gds':<8} {'role':<6} {'polygons old':>12} {'new':>9} {'xor':>6} {'xor um2':>12}")
    for (layer, datatype), old_count, new_count, xor_count, xor_area in results:
        name = names.get((layer, datatype)) or f"{layer}/{datatype}"
        mask = re.split(r"[\s.]", name)[0]
        role = "change" if mask in CHANGE_MASKS else "held"
        area = xor_area * old_dbu * old_dbu
        rows.append((layer, datatype, name, mask, role, old_count, new_count, xor_count, f"{area:.6f}"))
        print(f"{name:<16} {f'{layer}/{datatype}':<8} {role:<6} {old_count:>12} {new_count:>9} {xor_count:>6} "
              f"{area:>12.6f}")
        if xor_count:
            changed.append(name)
            if role == "held":
                failures.append(f"FAIL {name} ({layer}/{datatype}): {xor_count} polygons and {area:.6f} um2 differ, "
                                f"where only {' '.join(CHANGE_MASKS)} may change")
    if args.table:
        write_table(args.table, rows, f"# Generated by scripts/gds_xor.py from {args.old} and {args.new}\n")

    for line in failures:
        print(line)
    if failures:
        print(f"GDSXOR FAIL: {len(failures)} of {len(rows)} layers outside {' '.join(CHANGE_MASKS)} differ")
        return 1
    print(f"GDSXOR PASS: {len(rows)} layers compared, {len(changed)} differ ({', '.join(changed) or 'none'}), "
          f"all within {' '.join(CHANGE_MASKS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
