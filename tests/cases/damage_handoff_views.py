"""Damaged copies of the hand-off views: a LEF without the rel_valid pin, a Liberty view with one port's arcs 50 ps late."""
import re
import shutil
import sys
from pathlib import Path

SETUP_SHIFT_PS = 50.0

source, target, setup_report = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
views = ["ksb.v", "ksb.lef", "ksb_slow.lib"]


def raise_values(match):
    numbers = re.sub(r"-?\d+(\.\d*)?", lambda number: f"{float(number.group()) + SETUP_SHIFT_PS:.2f}", match.group(1))
    return f"values({numbers})"


# LEF without one pin
lef_dir = target / "lef"
lef_dir.mkdir(parents=True, exist_ok=True)
for name in views:
    shutil.copy(source / name, lef_dir / name)
lef = (source / "ksb.lef").read_text()
lef, count = re.subn(r"^  PIN rel_valid\n.*?^  END rel_valid\n", "", lef, flags=re.M | re.S)
if count != 1:
    sys.exit("damage: no PIN rel_valid in the LEF")
(lef_dir / "ksb.lef").write_text(lef)
print(f"damage: {lef_dir}/ksb.lef has no pin rel_valid")

# Liberty with a corrupted arc
# The port is the one that the read-back compares, the first output or else
# the first input in sign-off's setup report. Every value of its clock-to-out
# arcs, or of its setup arc, is raised, as if the model had lost part of the
# block's clock latency.
report = setup_report.read_text()
output = re.search(r"Endpoint: (\S+) \(output port clocked by", report)
found = output or re.search(r"Startpoint: (\S+) \(input port clocked by", report)
if not found:
    sys.exit(f"damage: no port path in {setup_report}")
port = found.group(1)
arc_type = "rising_edge" if output else "setup_rising"
lib_dir = target / "lib"
lib_dir.mkdir(parents=True, exist_ok=True)
for name in views:
    shutil.copy(source / name, lib_dir / name)
lib = (source / "ksb_slow.lib").read_text()
pin = lib.index(f'pin("{port}")')
pin_end = lib.index("\n    pin(", pin + 1) if "\n    pin(" in lib[pin + 1:] else len(lib)
body = lib[pin:pin_end]
raised, count = re.subn(r"(timing_type : " + arc_type + r";.*?)(?=\n      timing\(\)|\Z)",
                        lambda arc: re.sub(r"values\((.*?)\)", raise_values, arc.group(1), flags=re.S), body, flags=re.S)
if count == 0:
    sys.exit(f"damage: no {arc_type} arc on {port}")
(lib_dir / "ksb_slow.lib").write_text(lib[:pin] + raised + lib[pin_end:])
print(f"damage: {lib_dir}/ksb_slow.lib has the {arc_type} arcs of {port} {SETUP_SHIFT_PS:g} ps late")
