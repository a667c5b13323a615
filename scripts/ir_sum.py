#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^IR (\S+): (?:pass|fail), worst drop \S+ mV \((\S+) %, limit (\S+) %\) at (.*) over \d+ pins$")


def figures(path):
    found = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = FIGURE.match(line.rstrip("\n"))
            if match:
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    return found


def main():
    parser = argparse.ArgumentParser(description="Add the top's and the slice's worst drop of each rail.")
    parser.add_argument("top_log", help="log of the top's drop analysis")
    parser.add_argument("slice_log", help="log of the slice's drop analysis")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="limit of the sum, percent of the supply")
    args = parser.parse_args()

    try:
        levels = {"top": figures(args.top_log), "slice": figures(args.slice_log)}
    except (OSError, UnicodeDecodeError) as error:
        print(f"IR FAIL: cannot read a log: {error}")
        return 1

    failed = []
    for net in args.nets:
        for level, path in (("top", args.top_log), ("slice", args.slice_log)):
            if net not in levels[level]:
                print(f"IR FAIL: {path} has no {net} figure")
                return 1
        top_pct, top_share, _ = levels["top"][net]
        slice_pct, slice_share, _ = levels["slice"][net]
        total = top_pct + slice_pct
        misses = []
        if top_pct > top_share:
            misses.append(f"top over {top_share:g} %")
        if slice_pct > slice_share:
            misses.append(f"slice over {slice_share:g} %")
        if total > args.limit:
            misses.append(f"sum over {args.limit:g} %")
        print(f"IR SUM {net}: top {top_pct:.3f} % (share {top_share:g} %) + slice {slice_pct:.3f} % "
              f"(share {slice_share:g} %) = {total:.3f} % (limit {args.limit:g} %), "
              f"{'fail, ' + ', '.join(misses) if misses else 'pass'}")
        if misses:
            failed.append(f"{net} {', '.join(misses)}")
    if failed:
        print(f"IR FAIL: {'; '.join(failed)}")
        return 1
    print("IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
