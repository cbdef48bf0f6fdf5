#!/usr/bin/env python3
"""Copy a netlist with one output port of its first module turned into a wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: strip_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Port list of the first module
    header = re.search(r"\bmodule\s+\S+\s*\(([^;]*)\)\s*;", text)
    if not header:
        sys.exit(f"{source}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name.lstrip("\\") != port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Its declaration becomes a wire, so the tie cells behind it stay legal
    declared = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?\\?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declared.subn(r"\1wire\2", text, count=1)

    if len(kept) != len(ports) - 1 or count != 1:
        sys.exit(f"{source}: output port {port} is not declared once in the first module")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
