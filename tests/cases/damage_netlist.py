#!/usr/bin/env python3
"""Damaged copy of a netlist: the last gate before an output port gets the opposite function."""

import re
import sys

# Masters that swap one for the other, with the same pins
OPPOSITE = {
    "NOR2x1": "NAND2x1",
    "NAND2x1": "NOR2x1",
    "NOR2x1p5": "NAND2x1p5",
    "NAND2x1p5": "NOR2x1p5",
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: damage_netlist.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Cells by the net on their output pin
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    drivers = {}
    for match in cell.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        if "Y" in pins:
            drivers[pins["Y"]] = (match, master, pins)

    # Walk back over the port buffers to the first logic gate
    net = port
    for _ in range(8):
        if net not in drivers:
            sys.exit(f"{source}: no gate drives {net}")
        match, master, pins = drivers[net]
        if not master.startswith("BUF"):
            break
        net = pins["A"]
    base, _, corner = master.partition("_")
    if base not in OPPOSITE:
        sys.exit(f"{source}: {match.group(2)} ({master}) before {port} has no opposite gate")
    damaged = f"{OPPOSITE[base]}_{corner}"

    start, end = match.span(1)
    with open(target, "w") as handle:
        handle.write(text[:start] + damaged + text[end:])
    print(f"damage: {match.group(2)} before {port} is now {damaged}, was {master}")


if __name__ == "__main__":
    main()
