"""Merge the routed DEF with the kit's cell layouts into one GDS."""
import os
import re
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
results_dir = os.path.abspath(os.environ["RESULTS_DIR"])
def_file = os.path.join(results_dir, "final.def")
gds_file = os.path.join(results_dir, "final.gds")

# The SRAM model has no layout and stays an empty cell.
black_boxes = re.compile(r"fakeregfile_.*")

vt_flavors = ["R", "L", "SL"]
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_flavors]
lef_files.append(os.path.join(platform_dir, "lef", "fakeregfile_128x64.lef"))
cell_layouts = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vt_flavors]

# DEF with the layer map of the kit's technology
# The LEF files are named with full paths, because the technology file
# finds its own relative to the DEF and would lose the vias.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts
used = {layout.cell(index).name for index in top.called_cells()}
for path in cell_layouts:
    cells = db.Layout()
    cells.read(path)
    for cell in cells.each_cell():
        if cell.name not in used:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if black_boxes.fullmatch(name):
        cell.clear()
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}", file=sys.stderr)
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(used)} cells, {top.name} on top")
