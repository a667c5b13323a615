#!/usr/bin/env python3
import argparse
import os
import re
import sys

PATH_COLUMNS = ["slack", "start", "end", "launch", "capture", "crpr", "cross"]
COLUMNS = ["point", "kind", "clock", "reference", "reference_early", "reference_late"] + \
    [f"{check}_{column}" for check in ("setup", "hold") for column in PATH_COLUMNS]
NUMBERS = ["launch", "capture", "crpr", "cross"]
KINDS = {"input", "output", "slice_in", "slice_out"}
TRAILER = re.compile(r"^# (\d+) rows$")

# A part of a path is its change of slack from the block's own timing to the flat run. A later capture and
# more common path credit help setup, and a later launch and a later arrival help hold.
SETUP_SIGN = {"setup": 1, "hold": -1}


class TableError(Exception):
    pass


def number(text, where, empty):
    if text == empty:
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None


def read_table(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read it: {error}") from None
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError("the header line is missing or differs")
    match = TRAILER.match(lines[-1]) if len(lines) > 1 else None
    if not match:
        raise TableError("the row count at its end is missing, so the table is cut off")
    body = lines[1:-1]
    if int(match.group(1)) != len(body):
        raise TableError(f"{len(body)} rows where its end counts {match.group(1)}")

    rows = {}
    for line_number, line in enumerate(body, start=2):
        fields = line.split("\t")
        where = f"line {line_number}"
        if len(fields) != len(COLUMNS):
            raise TableError(f"{where} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["kind"] not in KINDS:
            raise TableError(f"{where}: unknown kind '{row['kind']}'")
        for column in ("reference_early", "reference_late"):
            row[column] = number(row[column], where, "-")
        for check in ("setup", "hold"):
            row[f"{check}_slack"] = number(row[f"{check}_slack"], where, "none")
            for column in NUMBERS:
                row[f"{check}_{column}"] = number(row[f"{check}_{column}"], where, "-")
        if row["point"] in rows:
            raise TableError(f"{where}: {row['point']} appears twice")
        rows[row["point"]] = row
    if not rows:
        raise TableError("no rows")
    return rows


def references(rows):
    found = {}
    for row in rows.values():
        if row["reference"] != "-":
            found.setdefault(row["clock"], set()).add((row["reference"], row["reference_early"], row["reference_late"]))
    return found


def change(block, flat, check, column):
    before, after = block[f"{check}_{column}"], flat[f"{check}_{column}"]
    if before is None or after is None:
        return None
    return after - before


def parts(block, flat, check):
    sign = SETUP_SIGN[check]
    total = flat[f"{check}_slack"] - block[f"{check}_slack"]
    launch = change(block, flat, check, "launch")
    capture = change(block, flat, check, "capture")
    crpr = change(block, flat, check, "crpr")
    cross = change(block, flat, check, "cross")
    found = {}
    if crpr is not None:
        found["crpr"] = sign * crpr
    # A path into a slice ends on the view's arc in one run and on a slice register in the other, so
    # its capture belongs to the slice. A path out of a slice starts there, and so does its launch.
    if cross is not None and block["kind"] in ("input", "slice_in"):
        if launch is not None:
            found["launch"] = -sign * launch
            found["top"] = -sign * (cross - launch)
        else:
            found["top"] = -sign * cross
        found["slice"] = total - sum(found.values())
    elif cross is not None:
        found["slice"] = -sign * cross
        if capture is not None:
            found["capture"] = sign * capture
        found["top"] = total - sum(found.values())
    else:
        if launch is not None:
            found["launch"] = -sign * launch
        if capture is not None:
            found["capture"] = sign * capture
        found["top"] = total - sum(found.values())
    return found


def figure(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def compare(case, block, flat, threshold, names):
    print(f"CASE {case}")
    block_references = references(block)
    flat_references = references(flat)
    for clock in sorted(set(block_references) | set(flat_references)):
        for kind, found in zip(names, (block_references, flat_references)):
            for pin, early, late in sorted(found.get(clock, ())):
                print(f"  reference {clock} {kind}: {pin}, early {figure(early)} ps, late {figure(late)} ps")

    for kind, only in zip(names, (sorted(set(block) - set(flat)), sorted(set(flat) - set(block)))):
        for point in only:
            print(f"  only in the {kind} table: {point}")

    common = sorted(set(block) & set(flat), key=lambda point: (block[point]["kind"], point))
    moved = []
    for point in common:
        for check in ("setup", "hold"):
            before = block[point][f"{check}_slack"]
            after = flat[point][f"{check}_slack"]
            if (before is None) != (after is None):
                print(f"  timed in one run only: {check} {point}, {names[0]} {figure(before)}, "
                      f"{names[1]} {figure(after)}")
                continue
            if before is None or abs(after - before) <= threshold:
                continue
            split = parts(block[point], flat[point], check)
            moved.append((point, check, before, after, split, max(split, key=lambda part: abs(split[part]))))

    counts = {}
    for point, check, _, _, _, largest in moved:
        key = (check, block[point]["kind"], largest)
        counts[key] = counts.get(key, 0) + 1
    print(f"  moved by more than {threshold:g} ps: {len(moved)} of {2 * len(common)} checks")
    for (check, kind, largest), count in sorted(counts.items()):
        print(f"    {check} {kind}: {count}, largest part {largest}")
    if moved:
        pair = "/".join(names)
        print(f"  check\tpoint\tkind\t{names[0]}\t{names[1]}\tchange\tlaunch\ttop\tslice\tcapture\tcrpr\tlargest\t"
              f"launch {pair}\tcapture {pair}\tcrpr {pair}\tcross {pair}\tstart {pair}\tend {pair}")
    for point, check, before, after, split, largest in moved:
        row_block, row_flat = block[point], flat[point]
        shares = [figure(split.get(part), True) for part in ("launch", "top", "slice", "capture", "crpr")]
        pairs = [f"{figure(row_block[f'{check}_{column}'])}/{figure(row_flat[f'{check}_{column}'])}"
                 for column in NUMBERS]
        ends = [f"{row_block[f'{check}_{column}']} | {row_flat[f'{check}_{column}']}" for column in ("start", "end")]
        print(f"  {check}\t{point}\t{row_block['kind']}\t{before:.2f}\t{after:.2f}\t{after - before:+.2f}\t"
              + "\t".join(shares + [largest] + pairs + ends))
    return len(moved)


def main():
    parser = argparse.ArgumentParser(
        description="List the boundary paths whose slack differs between the block's own timing and flat timing.")
    parser.add_argument("block_dir", help="folder of the block kind's tables")
    parser.add_argument("flat_dir", help="folder of the flat kind's tables")
    parser.add_argument("cases", nargs="+", help="mode and corner of each pair of tables, such as func-SS")
    parser.add_argument("--threshold", type=float, default=2.0, help="smallest change listed, ps")
    parser.add_argument("--names", nargs=2, default=["block", "flat"], metavar=("FIRST", "SECOND"),
                        help="names of the two runs in the listing")
    args = parser.parse_args()

    tables = {}
    for case in args.cases:
        for kind, folder in (("block", args.block_dir), ("flat", args.flat_dir)):
            path = os.path.join(folder, f"{case}.tsv")
            try:
                tables[case, kind] = read_table(path)
            except TableError as error:
                print(f"BOUNDARY FAIL {path}: {error}")
                return 1

    total = 0
    for case in args.cases:
        total += compare(case, tables[case, "block"], tables[case, "flat"], args.threshold, args.names)
    print(f"BOUNDARY PASS {' '.join(args.cases)}: {total} checks moved by more than {args.threshold:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
