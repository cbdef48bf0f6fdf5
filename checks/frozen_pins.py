#!/usr/bin/env python3
"""Pins, pin order and outline of a layout against those of a frozen start."""

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        sys.exit(f"FAIL {path}: no DIEAREA")
    rows = [tuple(int(v) for v in m.groups())
            for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    if not rows:
        sys.exit(f"FAIL {path}: no ROW")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL {path}: no PINS section")
    pins = {}
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        pins[name] = " ".join(block.replace(";", " ").split()[1:])
    return die.group(1).split(), rows, pins


def core_box(rows):
    # Row origin, site count along x, step: the core is the rows' bounding box
    # with one row height (270 nm in this kit) above the last row.
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[4] for r in rows)
    y1 = max(r[1] for r in rows)
    return x0, y0, x1, y1


def placement(pin_text):
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", pin_text)
    return (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None


def edge_order(pins, die):
    x_max, y_max = int(die[5]), int(die[6])
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, text in pins.items():
        place = placement(text)
        if place is None:
            continue
        x, y, _ = place
        distance = {"west": x, "east": x_max - x, "south": y, "north": y_max - y}
        edge = min(distance, key=distance.get)
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start_die, start_rows, start_pins = read_def(args.start)
    final_die, final_rows, final_pins = read_def(args.final)
    failed = False

    def result(item, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        failed |= not ok

    result("outline die", start_die == final_die, " ".join(final_die))
    result("outline core", core_box(start_rows) == core_box(final_rows),
           f"{core_box(final_rows)} against {core_box(start_rows)}")

    missing = sorted(set(start_pins) - set(final_pins))
    extra = sorted(set(final_pins) - set(start_pins))
    changed = sorted(name for name in set(start_pins) & set(final_pins) if start_pins[name] != final_pins[name])
    result("pins", not missing and not extra and not changed,
           f"{len(final_pins)} pins, {len(missing)} missing, {len(extra)} added, {len(changed)} changed"
           + (f" (first: {(missing + extra + changed)[0]})" if missing or extra or changed else ""))

    start_order = edge_order(start_pins, start_die)
    final_order = edge_order(final_pins, final_die)
    for edge in ("west", "east", "south", "north"):
        result(f"pin order {edge}", start_order[edge] == final_order[edge], f"{len(final_order[edge])} pins")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
