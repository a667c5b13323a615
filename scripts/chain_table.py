#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 20
SLICES = 4
SLICE_CHAINS = 4
TRACED = re.compile(r"^chain\s+(\d+): (\d+) flops on (\w+)(, inverted)?$")
TRACE_FAILED = re.compile(r"^chain\s+(\d+): FAIL (.*)$")
SHIFTED = re.compile(r"^chain\s+(\d+) (\w+): (PASS|FAIL)")


class TableError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}") from None


# LAYOUT RECORDS
def layout_chains(path):
    """Rows of a stitching record: scan_in port -> (flops, inverted)."""
    chains = {}
    for number, line in enumerate(read_lines(path), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[4].isdigit() or fields[5] not in ("0", "1"):
            raise TableError(f"{path} line {number} not understood: {line}")
        chains[fields[1]] = (int(fields[4]), fields[5] == "1")
    if not chains:
        raise TableError(f"{path} has no chains")
    return chains


# CHECK LOGS
def traced_chains(path):
    chains = {}
    for line in read_lines(path):
        match = TRACED.match(line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3), bool(match.group(4)))
            continue
        match = TRACE_FAILED.match(line)
        if match:
            raise TableError(f"{path}: chain {match.group(1)} was not traced ({match.group(2)})")
    missing = [str(chain) for chain in range(CHAINS) if chain not in chains]
    if missing:
        raise TableError(f"{path} has no length for chain {', '.join(missing)}")
    return chains


def shift_results(path):
    results = {}
    for line in read_lines(path):
        match = SHIFTED.match(line)
        if match:
            results[int(match.group(1))] = match.group(3)
    return results


def main():
    parser = argparse.ArgumentParser(description="length and polarity of every scan chain, for the integration notes")
    parser.add_argument("trace_log", help="chain trace of the scan shift check")
    parser.add_argument("shift_log", help="simulation log of the scan shift check")
    parser.add_argument("--slice-chains", required=True, help="the slice's stitching record (scan_chains.txt)")
    parser.add_argument("--top-chains", required=True, help="the top's stitching record (scan_chains.txt)")
    parser.add_argument("--title", default="Scan chains")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        traced = traced_chains(args.trace_log)
        shifted = shift_results(args.shift_log)
        slice_chains = layout_chains(args.slice_chains)
        top_chains = layout_chains(args.top_chains)
    except TableError as error:
        print(f"CHAINS FAIL: {error}")
        return 1

    faults = []
    rows = []
    for chain in range(CHAINS):
        flops, clock, inverted = traced[chain]
        if chain < SLICES * SLICE_CHAINS:
            through = f"u_slice{chain // SLICE_CHAINS} chain {chain % SLICE_CHAINS}"
            recorded = slice_chains.get(f"scan_in[{chain % SLICE_CHAINS}]")
            record = args.slice_chains
        else:
            through = "top"
            recorded = top_chains.get(f"scan_in[{chain}]")
            record = args.top_chains
        if recorded is None:
            faults.append(f"chain {chain}: {record} has no row for it")
        elif recorded[0] != flops:
            faults.append(f"chain {chain}: {flops} flops traced in the netlists, {recorded[0]} in {record}")
        result = shifted.get(chain, "not run")
        if result != "PASS":
            faults.append(f"chain {chain}: shift simulation {result}")
        rows.append((chain, f"scan_in[{chain}]", f"scan_out[{chain}]", clock, flops,
                     "yes" if inverted else "no", through, result))

    slice_rows = [(port, flops, "yes" if inverted else "no")
                  for port, (flops, inverted) in sorted(slice_chains.items(), key=lambda item: item[0])]

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(f"# {args.title}\n")
        handle.write("# A chain inverts when scan_out gives the complement of the bit shifted into scan_in.\n")
        handle.write(f"{'chain':<6} {'scan_in':<13} {'scan_out':<14} {'clock':<9} {'flops':>6}  {'inverts':<8} "
                     f"{'through':<18} shift\n")
        for chain, port_in, port_out, clock, flops, inverts, through, result in rows:
            handle.write(f"{chain:<6} {port_in:<13} {port_out:<14} {clock:<9} {flops:>6}  {inverts:<8} "
                         f"{through:<18} {result}\n")
        handle.write("\n# Each slice's own chains, from its stitching record\n")
        handle.write(f"{'scan_in':<13} {'flops':>6}  inverts\n")
        for port, flops, inverts in slice_rows:
            handle.write(f"{port:<13} {flops:>6}  {inverts}\n")

    with open(args.output, encoding="utf-8") as handle:
        sys.stdout.write(handle.read())
    for fault in faults:
        print(f"FAIL {fault}")
    inverting = [str(row[0]) for row in rows if row[5] == "yes"]
    odd = [str(row[0]) for row in rows if row[4] % 2]
    summary = (f"{CHAINS} chains, {len(inverting)} invert ({', '.join(inverting) or 'none'}), "
               f"{len(odd)} of odd length ({', '.join(odd) or 'none'})")
    if faults:
        print(f"CHAINS FAIL: {len(faults)} faults; {summary}")
        return 1
    print(f"CHAINS PASS: {summary}; table in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
