#!/usr/bin/env python3
import argparse
import csv
import sys

# Static IR-drop target of the requirements, in mW a macro
FLOORS_MW = {
    "fakeregfile_128x64": 1.5,
    "fakeram_256x64": 2.5,
}
COLUMNS = ("instance", "cell", "total_w")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path, encoding="utf-8", newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}") from None
    if not rows:
        raise TableError(f"{path} is empty")
    header = rows[0]
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise TableError(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
    index = {name: header.index(name) for name in COLUMNS}

    macros = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(header):
            raise TableError(f"{path} line {number} has {len(row)} fields, the header {len(header)}")
        cell = row[index["cell"]]
        if cell not in FLOORS_MW:
            continue
        try:
            watts = float(row[index["total_w"]])
        except ValueError:
            raise TableError(f"{path} line {number}: total_w '{row[index['total_w']]}' is not a number") from None
        if watts != watts:
            raise TableError(f"{path} line {number}: total_w is NaN")
        macros.append((cell, row[index["instance"]], watts * 1e3))
    return macros


def parse_expect(text):
    kind, _, count = text.partition("=")
    if kind not in FLOORS_MW or not count.isdigit():
        raise argparse.ArgumentTypeError(f"'{text}' is not KIND=COUNT with KIND one of {', '.join(FLOORS_MW)}")
    return kind, int(count)


def main():
    parser = argparse.ArgumentParser(description="macro power of sign-off's power run against the IR-drop target")
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of each level's sign-off run")
    parser.add_argument("--expect", action="append", type=parse_expect, default=[],
                        help="KIND=COUNT, the number of instances of a macro kind over all tables")
    args = parser.parse_args()

    # READ TABLES
    # A table that cannot be read fails the check, but the others are still judged and printed.
    macros = []
    problems = []
    for path in args.tables:
        try:
            found = read_table(path)
        except TableError as error:
            print(str(error))
            problems.append(str(error))
            continue
        kinds = sorted({cell for cell, _, _ in found})
        print(f"{path}: {len(found)} macro instances ({', '.join(kinds) or 'none'})")
        macros += [(cell, instance, power, path) for cell, instance, power in found]

    # JUDGE EACH KIND
    summary = []
    expected = dict(args.expect)
    for kind, floor in FLOORS_MW.items():
        group = [item for item in macros if item[0] == kind]
        if kind in expected and len(group) != expected[kind]:
            problems.append(f"{len(group)} {kind} instances, expected {expected[kind]}")
        if not group:
            problems.append(f"no {kind} instance in the tables")
            continue
        low = [item for item in group if item[2] < floor]
        _, instance, power, path = min(group, key=lambda item: item[2])
        print(f"{kind}: minimum {power:.3f} mW at {instance} ({path}), {len(low)} of {len(group)} under {floor} mW")
        for _, name, value, source in sorted(low, key=lambda item: item[2])[:10]:
            print(f"  {name}: {value:.3f} mW ({source})")
        if low:
            problems.append(f"{len(low)} of {len(group)} {kind} instances under {floor} mW, minimum {power:.3f} mW")
        summary.append(f"{kind} minimum {power:.3f} mW (at least {floor})")

    if problems:
        print(f"MACRO_POWER FAIL: {'; '.join(problems)}")
        return 1
    print(f"MACRO_POWER PASS: {', '.join(summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
