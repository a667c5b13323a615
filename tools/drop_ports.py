#!/usr/bin/env python3
"""Copy a flat netlist without the named output ports, whose nets stay as wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source, encoding="utf-8").read()
    for port in ports:
        declaration = re.compile(rf"^(\s*)output\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", re.M)
        if not declaration.search(text):
            print(f"drop_ports: {source} has no output {port}", file=sys.stderr)
            return 1
        text = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text, count=1)
        header = re.compile(rf"(module\s+\w+\s*\()([^;]*?)\)\s*;", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            print(f"drop_ports: {port} is not in the port list", file=sys.stderr)
            return 1
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
    open(target, "w", encoding="utf-8").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
