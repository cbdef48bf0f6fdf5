"""Read the hand-off GDS back and hold its outline and pin labels against the hand-off LEF."""
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_pins  # noqa: E402

handoff_dir = os.environ["HANDOFF_DIR"]
gds_file = os.path.join(handoff_dir, "ksb.gds")
width, height, pins = read_pins(os.path.join(handoff_dir, "ksb.lef"))
faults = 0


def result(name, ok, detail):
    global faults
    print(f"{'PASS' if ok else 'FAIL'} {name:<22} {detail}")
    faults += not ok


layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
result("GDS top cell", tops == ["ksb"], f"top cells {tops}")
top = layout.cell("ksb")

box = top.dbbox()
result("GDS outline", abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001,
       f"{box.width():g} x {box.height():g} um, LEF {width:g} x {height:g} um")

srams = sum(1 for inst in top.each_inst() if inst.cell.name == "fakeregfile_128x64")
result("GDS SRAMs", srams == 12, f"{srams} instances of fakeregfile_128x64")

# Labels
# Every LEF pin needs a label of its name inside one of its shapes. The
# supplies have one label each, on one of their straps.
labels = {}
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((text.x, text.y))
missing = []
for name, pin in pins.items():
    inside = [
        (x, y) for x, y in labels.get(name, [])
        for _, x0, y0, x1, y1 in pin["shapes"]
        if x0 - 0.001 <= x <= x1 + 0.001 and y0 - 0.001 <= y <= y1 + 0.001
    ]
    if not inside:
        missing.append(name)
extra = sorted(set(labels) - set(pins))
result("GDS labels", not missing and not extra,
       f"{len(pins) - len(missing)} of {len(pins)} LEF pins labelled in place; missing {missing[:8]}, extra {extra[:8]}")

sys.exit(1 if faults else 0)
