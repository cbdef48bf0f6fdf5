"""Damaged copies of the hand-off views: a LEF without the rel_valid pin, a Liberty view with a late setup arc on quad_valid."""
import re
import shutil
import sys
from pathlib import Path

SETUP_SHIFT_PS = 50.0

source, target = Path(sys.argv[1]), Path(sys.argv[2])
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
# Every value of the setup arc of quad_valid is raised, as if the model had
# lost part of the block's clock latency.
lib_dir = target / "lib"
lib_dir.mkdir(parents=True, exist_ok=True)
for name in views:
    shutil.copy(source / name, lib_dir / name)
lib = (source / "ksb_slow.lib").read_text()
pin = lib.index('pin("quad_valid")')
arc = lib.index("timing_type : setup_rising;", pin)
end = lib.index("\n      }\n", arc)
raised = re.sub(r"values\((.*?)\)", raise_values, lib[arc:end], flags=re.S)
(lib_dir / "ksb_slow.lib").write_text(lib[:arc] + raised + lib[end:])
print(f"damage: {lib_dir}/ksb_slow.lib has the setup arc of quad_valid {SETUP_SHIFT_PS:g} ps late")
