#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def masters_from_verilog(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match:
            yield match.group(1)


def masters_from_def(lines):
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in an ASAP7 netlist or DEF")
    parser.add_argument("design", help="gate netlist (.v) or placed layout (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest allowed SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design, encoding="utf-8") as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"slvt_share: cannot read {args.design}: {error}", file=sys.stderr)
        return 2

    reader = masters_from_def if args.design.endswith(".def") else masters_from_verilog
    counts = collections.Counter()
    for master in reader(lines):
        match = CELL.match(master)
        if match and not master.startswith(PHYSICAL):
            counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no ASAP7 standard cells found in {args.design}", file=sys.stderr)
        return 2

    share = 100.0 * counts["SL"] / total
    for flavour in ("R", "L", "SL", "SRAM"):
        print(f"{flavour:5s} {counts[flavour]:8d}")
    print(f"cells {total:8d}")
    print(f"slvt_share_pct {share:.2f} (limit {args.limit:g})")
    if share > args.limit:
        print(f"slvt_share: {share:.2f}% of the cells are SLVT, over {args.limit:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
