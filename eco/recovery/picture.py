# Picture of the ECO layout with each new cell of release 1.1 framed.
# Run as: klayout -zz -rd platform=DIR -rd gds=GDS -rd changes=CHANGES -rd out_file=PNG -r eco/recovery/picture.py

import os

import pya

FRAME_UM = 2.5

base = os.path.abspath(platform)  # noqa: F821 (set by -rd)
view = pya.LayoutView()
index = view.load_layout(gds, False)  # noqa: F821
layout = view.cellview(index).layout()
top = layout.top_cell()

# new cells from the ECO stage's list: name, cell, x and y of the lower left corner in um
frames = layout.layer(pya.LayerInfo(999, 0))
count = 0
with open(changes) as handle:  # noqa: F821
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or not fields[1].endswith(("_L", "_SL")):
            continue
        x, y = float(fields[2]), float(fields[3])
        top.shapes(frames).insert(pya.DBox(x - FRAME_UM, y - FRAME_UM, x + FRAME_UM, y + FRAME_UM))
        count += 1
if count == 0:
    raise SystemExit("picture: no new cell in " + changes)  # noqa: F821

view.load_layer_props(os.path.join(base, "KLayout/asap7.lyp"))
view.max_hier()
marker = pya.LayerPropertiesNode()
marker.source = "999/0@1"
marker.fill_color = 0xff00ff
marker.frame_color = 0xff00ff
marker.width = 3
marker.dither_pattern = 1
view.insert_layer(view.end_layers(), marker)
view.zoom_fit()
view.save_image(out_file, 1600, 1010)  # noqa: F821
print(f"picture: {count} new cells framed in {out_file}")  # noqa: F821
