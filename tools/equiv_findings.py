#!/usr/bin/env python3
"""Holds the findings of an equivalence reference (one 'kind place' line each) to a list of explained places.

Lines of kind wire, memory, module, file, box and library name things only and pass. Every other line must
name a place (file:line) that ends with one of the --allow entries. A line of kind x without a place is the
x of the whole flat reference and passes only when some allowed place was found as well, since those are
the x that the allowed places explain. Prints one line per finding and EQUIV FINDINGS PASS or FAIL.
"""
import argparse
import re
import sys

NAMES_ONLY = {"wire", "memory", "module", "file", "box", "library"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("findings")
    parser.add_argument("--allow", action="append", default=[], help="file:line that the record explains")
    args = parser.parse_args()
    try:
        lines = [line.rstrip("\n") for line in open(args.findings) if line.strip()]
    except OSError as error:
        print(f"EQUIV FINDINGS FAIL: {error}")
        return 1
    if not lines:
        print(f"EQUIV FINDINGS FAIL: {args.findings} is empty")
        return 1
    failed = False
    explained = set()
    placeless_x = []
    for line in lines:
        kind, _, rest = line.partition(" ")
        if not rest:
            print(f"FAIL unparsed: {line}")
            failed = True
            continue
        if kind in NAMES_ONLY:
            continue
        place = re.match(r"(\S+:\d+):", rest)
        if place:
            allowed = [entry for entry in args.allow if place.group(1).endswith(entry)]
            if allowed:
                explained.add(allowed[0])
                print(f"explained {allowed[0]}: {line}")
            else:
                print(f"FAIL unexplained: {line}")
                failed = True
        elif kind == "x":
            placeless_x.append(line)
        else:
            print(f"FAIL unexplained: {line}")
            failed = True
    for line in placeless_x:
        if explained:
            print(f"explained by {', '.join(sorted(explained))}: {line}")
        else:
            print(f"FAIL unexplained: {line}")
            failed = True
    missing = [entry for entry in args.allow if entry not in explained]
    for entry in missing:
        print(f"note: {entry} is allowed but no longer found")
    print("EQUIV FINDINGS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
