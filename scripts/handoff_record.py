#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

RECORD_SLICE_FILES = ("final.def", "final.v", "final.odb")
MANIFEST_GDS = "tdi_slice/tdi_slice.gds"
MANIFEST_NETLIST = "tdi_slice/tdi_slice.v"


class RecordError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    size = 0
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
                size += len(block)
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}") from None
    return digest.hexdigest(), size


# DEF SECTIONS
# A statement outside any section (rows, tracks, die area) goes into the header's digest.
def def_sections(path):
    digests = {}
    sizes = {}
    current = "header"
    try:
        with open(path, "rb") as handle:
            for line in handle:
                if current == "header":
                    match = re.match(rb"^([A-Z]+)\s+\d+\s*;", line)
                    if match and match.group(1) != b"VERSION":
                        current = match.group(1).decode()
                digests.setdefault(current, hashlib.sha256()).update(line)
                sizes[current] = sizes.get(current, 0) + len(line)
                if current != "header" and line.startswith(b"END " + current.encode()):
                    current = "header"
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}") from None
    return {name: (digest.hexdigest(), sizes[name]) for name, digest in digests.items()}


# GDS LAYERS
def layer_names(lyt_path):
    if not lyt_path:
        return {}
    try:
        with open(lyt_path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise RecordError(f"cannot read {lyt_path}: {error.strerror}") from None
    return {(int(layer), int(datatype)): name
            for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)}


def shape_text(layout, shape):
    if shape.is_box():
        text = f"box {shape.box}"
    elif shape.is_path():
        path = shape.path
        text = f"path {path} round={path.round}"
    elif shape.is_text():
        label = shape.text
        text = f"text {label} size={label.size} font={label.font} align={label.halign},{label.valign}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        text = f"polygon {shape.polygon}"
    elif shape.is_edge():
        text = f"edge {shape.edge}"
    elif shape.is_point():
        text = f"point {shape.point}"
    else:
        raise RecordError(f"shape of an unknown kind: {shape}")
    if shape.prop_id:
        text += f" properties={sorted(layout.properties(shape.prop_id))}"
    return text


def instance_text(layout, instance):
    text = f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    if instance.prop_id:
        text += f" properties={sorted(layout.properties(instance.prop_id))}"
    return text


def gds_digest(path, names):
    """Layer by layer over the hierarchy below the top cell, independent of the order and the time stamps of the
    file. A layer's digest covers every shape on it with the placements of the cells that carry it, and its count
    is that of the flattened top cell."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise RecordError("the klayout Python module is not importable") from None
    if not os.path.isfile(path):
        raise RecordError(f"cannot read {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RecordError(f"cannot read {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RecordError(f"{path} has {len(tops)} top cells")
    top = tops[0]

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)

    # Own shapes of every cell, and the placements of each child in its parent, as sorted text digests
    own = {}
    for cell in layout.each_cell():
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines = sorted(shape_text(layout, shape) for shape in shapes.each())
            own[cell.cell_index(), index] = (len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest())
    placements = {}
    for cell in layout.each_cell():
        children = {}
        counts = {}
        for instance in cell.each_inst():
            children.setdefault(instance.cell_index, []).append(instance_text(layout, instance))
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + instance.size()
        for child, lines in children.items():
            lines.sort()
            digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
            placements[cell.cell_index(), child] = (counts[child], digest)

    # Bottom-up digests of each layer; a cell below the top that carries no shape on a layer stays out of it
    order = list(layout.each_cell_bottom_up())
    result = {}
    for index, key in layers.items():
        digest = {}
        count = {}
        for cell_index in order:
            parts = []
            total = 0
            if (cell_index, index) in own:
                shapes, shapes_digest = own[cell_index, index]
                parts.append(f"own {shapes_digest}")
                total += shapes
            cell = layout.cell(cell_index)
            for child in sorted(cell.each_child_cell(), key=lambda child: layout.cell(child).name):
                if child not in digest:
                    continue
                placed, placed_digest = placements[cell_index, child]
                parts.append(f"{layout.cell(child).name} {digest[child]} at {placed_digest}")
                total += placed * count[child]
            if parts:
                digest[cell_index] = hashlib.sha256("\n".join(parts).encode()).hexdigest()
                count[cell_index] = total
        if top.cell_index() in digest:
            result[key] = (count[top.cell_index()], digest[top.cell_index()])

    cells = sorted(cell.name for cell in layout.each_cell())
    summary = {
        "dbu": f"{layout.dbu:g}",
        "top": top.name,
        "cells": f"{len(cells)} {hashlib.sha256(chr(10).join(cells).encode()).hexdigest()}",
    }
    return summary, {key: (names.get(key, "-"), *value) for key, value in sorted(result.items())}


# RECORD
def manifest_entries(lines):
    entries = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and re.fullmatch(r"[0-9a-f]{64}", fields[0]) and fields[1].isdigit():
            entries[fields[2]] = (fields[0], int(fields[1]))
    return entries


def write_record(args):
    manifest_path = os.path.join(args.build, "handoff", "MANIFEST")
    try:
        with open(manifest_path, encoding="utf-8") as handle:
            manifest = handle.read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {manifest_path}: {error.strerror}") from None
    commit = next((line.split()[1] for line in manifest if re.fullmatch(r"commit [0-9a-f]{40}", line)), None)
    if commit is None:
        raise RecordError(f"{manifest_path} names no commit")
    entries = manifest_entries(manifest)

    slice_dir = os.path.join(args.build, "tdi_slice")
    files = {name: file_digest(os.path.join(slice_dir, name)) for name in RECORD_SLICE_FILES}
    gds_file = file_digest(os.path.join(slice_dir, "final.gds"))

    # The slice's own results must be the files that the hand-off folder delivered
    for name, delivered in (("final.v", MANIFEST_NETLIST), ("final.gds", MANIFEST_GDS)):
        if delivered not in entries:
            raise RecordError(f"{manifest_path} has no line for {delivered}")
        own = gds_file if name == "final.gds" else files[name]
        if own != entries[delivered]:
            raise RecordError(f"{slice_dir}/{name} is not the delivered {delivered}")

    sections = def_sections(os.path.join(slice_dir, "final.def"))
    summary, layers = gds_digest(os.path.join(slice_dir, "final.gds"), layer_names(args.lyt))

    lines = [f"# Generated by scripts/handoff_record.py from release 2.0's build of commit {commit[:8]} "
             "(handoff/MANIFEST and tdi_slice/final.*); do not edit.",
             "# Release 2.0's hand-off manifest, line for line"]
    lines += [f"manifest {line}" for line in manifest]
    lines.append("# sha256 bytes file of the routed slice")
    lines += [f"file {sha} {size} {name}" for name, (sha, size) in files.items()]
    lines.append("# sha256 bytes of each section of final.def")
    lines += [f"def {name} {sha} {size}" for name, (sha, size) in sections.items()]
    lines.append("# final.gds layer by layer: layer/datatype name flattened-shapes sha256")
    lines += [f"gds {key} {value}" for key, value in summary.items()]
    lines += [f"layer {layer}/{datatype} {name} {count} {sha}"
              for (layer, datatype), (name, count, sha) in layers.items()]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.output}: commit {commit[:8]}, {len(files)} files, {len(sections)} DEF sections, "
          f"{len(layers)} GDS layers")


def read_record(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read the record {path}: {error.strerror}") from None
    record = {"manifest": [], "file": {}, "def": {}, "gds": {}, "layer": {}}
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        kind, _, rest = line.partition(" ")
        fields = rest.split()
        if kind == "manifest":
            record["manifest"].append(rest)
        elif kind == "file" and len(fields) == 3:
            record["file"][fields[2]] = (fields[0], int(fields[1]))
        elif kind == "def" and len(fields) == 3:
            record["def"][fields[0]] = (fields[1], int(fields[2]))
        elif kind == "gds" and len(fields) >= 2:
            record["gds"][fields[0]] = " ".join(fields[1:])
        elif kind == "layer" and len(fields) == 4:
            layer, datatype = (int(value) for value in fields[0].split("/"))
            record["layer"][layer, datatype] = (fields[1], int(fields[2]), fields[3])
        else:
            raise RecordError(f"{path} line {number} is not understood: {line}")
    record["commit"] = next((line.split()[1] for line in record["manifest"]
                             if re.fullmatch(r"commit [0-9a-f]{40}", line)), None)
    record["entries"] = manifest_entries(record["manifest"])
    missing = [name for name in RECORD_SLICE_FILES if name not in record["file"]]
    missing += [name for name in (MANIFEST_GDS,) if name not in record["entries"]]
    missing += [] if record["commit"] else ["the commit"]
    missing += [] if record["layer"] and record["def"] else ["the DEF sections or GDS layers"]
    if missing:
        raise RecordError(f"the record {path} lacks {', '.join(missing)}")
    return record


# START CHECK
def check_start(args):
    record = read_record(args.record)
    failures = []
    commit = record["commit"][:8]

    def report(ok, item, text):
        print(f"{'ok  ' if ok else 'FAIL'} {item}: {text}")
        if not ok:
            failures.append(item)

    for name, path in (("final.def", args.def_path), ("final.v", args.netlist), ("final.odb", args.odb)):
        try:
            sha, size = file_digest(path)
        except RecordError as error:
            report(False, name, str(error))
            continue
        want_sha, want_size = record["file"][name]
        if (sha, size) == (want_sha, want_size):
            report(True, name, f"sha256 {sha[:16]} and {size} bytes as release 2.0's")
            continue
        report(False, name, f"{path} has sha256 {sha[:16]} and {size} bytes, release 2.0's {want_sha[:16]} and "
               f"{want_size} bytes")
        if name == "final.def":
            sections = def_sections(path)
            for section in sorted(set(sections) | set(record["def"])):
                if sections.get(section) != record["def"].get(section):
                    report(False, f"final.def section {section}", "differs from release 2.0's")

    # The GDS carries time stamps, so an equal checksum settles it and a different one is read layer by layer
    try:
        sha, size = file_digest(args.gds)
    except RecordError as error:
        report(False, "final.gds", str(error))
    else:
        if (sha, size) == record["entries"][MANIFEST_GDS]:
            report(True, "final.gds", f"sha256 {sha[:16]} as the delivered {MANIFEST_GDS}")
        else:
            print(f"note final.gds: sha256 {sha[:16]} differs from the delivered {MANIFEST_GDS}, compared layer by "
                  "layer")
            try:
                summary, layers = gds_digest(args.gds, layer_names(args.lyt))
            except RecordError as error:
                report(False, "final.gds", str(error))
            else:
                for key, value in summary.items():
                    want = record["gds"].get(key)
                    report(value == want, f"gds {key}", value if value == want else f"{value}, release 2.0's {want}")
                for key in sorted(set(layers) | set(record["layer"])):
                    name = (layers.get(key) or record["layer"][key])[0]
                    item = f"gds layer {key[0]}/{key[1]}" + (f" {name}" if name != "-" else "")
                    got = layers.get(key)
                    want = record["layer"].get(key)
                    if got == want:
                        report(True, item, f"{got[1]} shapes as release 2.0's")
                    elif got is None:
                        report(False, item, f"missing, release 2.0's has {want[1]} shapes")
                    elif want is None:
                        report(False, item, f"{got[1]} shapes on a layer that release 2.0's lacks")
                    else:
                        report(False, item, f"{got[1]} shapes, release 2.0's {want[1]}, digest differs")

    if failures:
        many = len(failures) > 1
        print(f"START FAIL: {len(failures)} item{'s' if many else ''} of the start {'do' if many else 'does'} not "
              f"match release 2.0's hand-off of commit {commit} ({', '.join(failures[:6])}"
              f"{', ...' if len(failures) > 6 else ''})")
        return 1
    print(f"START PASS: the start equals release 2.0's hand-off of commit {commit}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the record from release 2.0's build folder")
    write.add_argument("build", help="build folder with handoff/MANIFEST and tdi_slice/final.*")
    write.add_argument("output")
    write.add_argument("--lyt", help="the kit's KLayout technology file, for the layer names")
    check = commands.add_parser("check", help="compare a start with the record")
    check.add_argument("record")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--odb", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--lyt")
    args = parser.parse_args()
    try:
        if args.command == "write":
            write_record(args)
            return 0
        return check_start(args)
    except RecordError as error:
        label = "START FAIL" if args.command == "check" else "record"
        print(f"{label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
