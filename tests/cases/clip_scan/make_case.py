#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = r"(?m)^\s*(\w+)\s+({name})\s*\("
PIN = r"\.{pin}\(\s*([^()\s]*(?:\[\d+\])?)\s*\)"


def fail(message):
    raise SystemExit(f"make_case: {message}")


def listed_instance(path, function):
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) >= 3 and fields[2].strip() == function:
                return fields[0].strip()
    fail(f"{path} lists no spare for {function}")


def statement(text, name):
    """Start and end of one instance's statement, for a plain or escaped instance name."""
    pattern = re.escape(name) if not name.startswith("\\") else re.escape(name) + r"\s"
    match = re.search(INSTANCE.format(name=pattern), text)
    if match is None:
        fail(f"no instance {name} in the netlist")
    end = text.find(");", match.end())
    if end < 0:
        fail(f"the statement of {name} has no end")
    return match.start(), end + 2, match.group(1)


def main():
    parser = argparse.ArgumentParser(description="a copy of the ECO slice's netlist with one clip register's D moved")
    parser.add_argument("--netlist", required=True, help="the ECO slice's final netlist")
    parser.add_argument("--list", required=True, help="spare cells that the ECO uses, with their function")
    parser.add_argument("--function", default="u_merge.weight_clip", help="clip register whose D moves")
    parser.add_argument("--source", default="u_merge.partial_short_flag", help="register whose output D takes")
    parser.add_argument("--out", required=True, help="netlist copy to write")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()
    register = listed_instance(args.list, args.function)

    # The source register's output, whatever the suffix that synthesis gave its name
    found = sorted(set(re.findall(r"(?m)^\s*\w+\s+(\\" + re.escape(args.source) + r"\S*)\s", text)))
    if len(found) != 1:
        fail(f"{len(found)} instances named {args.source}* in the netlist")
    start, end, _ = statement(text, found[0])
    output = re.search(PIN.format(pin="QN"), text[start:end]) or re.search(PIN.format(pin="Q"), text[start:end])
    if output is None or not output.group(1):
        fail(f"{found[0]} has no connected output")
    source_net = output.group(1)

    # The clip register's D moves onto that net, so nothing holds it in scan mode
    start, end, cell = statement(text, register)
    block = text[start:end]
    data = re.search(PIN.format(pin="D"), block)
    if data is None:
        fail(f"{register} ({cell}) has no D connection")
    block = block[:data.start()] + f".D({source_net})" + block[data.end():]
    with open(args.out + ".new", "w", encoding="utf-8") as handle:
        handle.write(text[:start] + block + text[end:])
    os.replace(args.out + ".new", args.out)
    print(f"case: {register} ({args.function}) D from {data.group(1)} to {source_net}, the output of {found[0]}")
    print(f"damaged: {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
