# GDS of the final layout: the DEF's wires and vias with the kit's cell layouts merged in.
# Run as: klayout -zz -rd platform=DIR -rd def_file=DEF -rd out_file=GDS -r flow/stream.py

import os
import re
import sys

import pya

TOP = "dismon"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["lef/fakeram_256x128.lef", "lef/fakeram7_256x32.lef"]
CELL_GDS = ["gds/asap7sc7p5t_28_L_220121a.gds", "gds/asap7sc7p5t_28_SL_220121a.gds"]
# The kit's SRAMs have no layout and stay empty cells (black boxes).
EMPTY_ALLOWED = re.compile(r"fakeram")

base = os.path.abspath(platform)  # noqa: F821 (set by -rd)

# The technology's own LEF list counts from the DEF's folder, which would drop the vias
# without an error, so every LEF is named by its full path here.
technology = pya.Technology()
technology.load(os.path.join(base, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(base, name) for name in [TECH_LEF, *CELL_LEFS, *MACRO_LEFS]]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(TOP)

# cells from the DEF keep only their names; the kit's GDS fills them in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in CELL_GDS:
    layout.read(os.path.join(base, name))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(TOP).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.search(cell.name):
        print(f"error: {cell.name} has no layout")
        errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed")
        errors += 1

merged.write(out_file)  # noqa: F821
print(f"wrote {out_file}: {sum(1 for _ in merged.each_cell())} cells")  # noqa: F821
sys.exit(1 if errors else 0)
