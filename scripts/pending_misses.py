#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def read_pending(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Judge a floorplan check's log against the pending list.")
    parser.add_argument("log")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--prefix", required=True, help="key prefix, such as floorplan_slice")
    args = parser.parse_args()

    text = pathlib.Path(args.log).read_text()
    summary = re.search(r"^check_floorplan: (all passed|(\d+) failed)$", text, re.M)
    if summary is None:
        print(f"FLOORPLAN FAIL: {args.log} has no summary line (crash or time-out)")
        return 1
    failures = re.findall(r"^FAIL (\S+?): (.*)$", text, re.M)
    if len(failures) != int(summary.group(2) or 0):
        print(f"FLOORPLAN FAIL: {args.log} counts {summary.group(2) or 0} failures and lists {len(failures)}")
        return 1

    pending = read_pending(args.pending)
    unlisted = 0
    for item, detail in failures:
        key = f"{args.prefix}_{item.replace(':', '_')}"
        if key in pending:
            print(f"OPEN  {key}: {detail}")
        else:
            print(f"FAIL  {key}: {detail}")
            unlisted += 1
    print("FLOORPLAN " + ("FAIL" if unlisted else "PASS") + f": {len(failures) - unlisted} listed, {unlisted} not")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
