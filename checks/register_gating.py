#!/usr/bin/env python3
"""Registers behind clock gates and feedback muxes in a mapped netlist."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main(path):
    text = open(path).read()
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances.append((cell, name, pins))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (cell, pins)

    gated_clocks = {pins.get("GCLK") for cell, _, pins in instances if cell.startswith("ICG")}
    registers = [pins for cell, _, pins in instances if cell.startswith("DFF")]
    if not registers or not gated_clocks:
        sys.exit(f"{path}: no registers or no clock gates found")
    by_data = {pins["D"]: pins for pins in registers}

    # A feedback mux drives a register's D and reads that register's own
    # output, directly or through one inverter.
    muxes = Counter()
    ao32 = 0
    for cell, _, pins in instances:
        if not cell.startswith("AO32"):
            continue
        ao32 += 1
        register = by_data.get(pins.get("Y"))
        if register is None:
            continue
        sources = {pins[name] for name in ("A1", "A2", "A3", "B1", "B2") if name in pins}
        for net in list(sources):
            source = driver.get(net)
            if source and source[0].startswith("INV"):
                sources.add(source[1].get("A"))
        if register["QN"] in sources:
            muxes["gated" if register["CLK"] in gated_clocks else "free"] += 1

    gated = sum(1 for pins in registers if pins["CLK"] in gated_clocks)
    print(f"clock gates            {len(gated_clocks)}")
    print(f"registers              {len(registers)}")
    print(f"behind a clock gate    {gated} ({100.0 * gated / len(registers):.1f}%)")
    print(f"AO32 cells             {ao32}")
    print(f"feedback AO32, gated   {muxes['gated']}")
    print(f"feedback AO32, free    {muxes['free']}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: register_gating.py NETLIST")
    main(sys.argv[1])
