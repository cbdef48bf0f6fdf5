#!/usr/bin/env python3
"""Run-time Liberty view of the SRAM macro without its power figures."""

import argparse
import os
import re
import sys

MACRO = "fakeregfile_128x64"


def group_end(text, start):
    """Index just past the closing brace of the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def strip_groups(text, name):
    pattern = re.compile(r"[ \t]*\b" + name + r"\s*\([^)]*\)\s*\{")
    parts = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        parts.append(text[position:match.start()])
        position = end
        if text[position:position + 1] == "\n":
            position += 1
        removed += 1
    parts.append(text[position:])
    return "".join(parts), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--source")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    source = args.source or os.path.join(platform, "lib", "NLDM", MACRO + ".lib")
    with open(source) as handle:
        text = handle.read()

    pins_before = len(re.findall(r"\b(?:pin|bus)\s*\(", text))

    # Power is counted per instance by sign-off at a fixed figure, so the
    # view carries no internal or leakage power that would add to it.
    text, internal = strip_groups(text, "internal_power")
    text, _ = strip_groups(text, "leakage_power")
    text, leakage = re.subn(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0.0", text)

    pins_after = len(re.findall(r"\b(?:pin|bus)\s*\(", text))
    if internal == 0 or leakage != 1:
        sys.exit(f"{source}: expected internal power groups and one cell leakage, found {internal} and {leakage}")
    if "internal_power" in text or pins_after != pins_before:
        sys.exit(f"{source}: power groups left or pins lost ({pins_before} pins before, {pins_after} after)")

    os.makedirs(args.out_dir, exist_ok=True)
    target = os.path.join(args.out_dir, MACRO + ".lib")
    with open(target + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(target + ".tmp", target)
    print(f"{target}: {internal} internal power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
