# Picture of release 2.2's ECO: the window around the changes, with every shape that differs from
# release 2.1 outlined
# Run as: klayout -zz -rd platform=DIR -rd before=GDS -rd after=GDS -rd layers=GDS_LAYERS_TXT -rd out_file=PNG
#   -r grade1200_eco/picture.py

import os
import re

import pya

base = os.path.abspath(platform)  # noqa: F821 (set by -rd)
text = open(layers).read()  # noqa: F821
window = re.search(r"window compared flat: \((\S+), (\S+)\) to \((\S+), (\S+)\) um", text)
changed = re.search(r"layers changed: (.*)", text).group(1).split()
if not window or not changed or changed == ["none"]:
    raise SystemExit(f"picture: no changed window in {layers}")  # noqa: F821
box = pya.DBox(*[float(value) for value in window.groups()])

old = pya.Layout()
old.read(before)  # noqa: F821
view = pya.LayoutView()
index = view.load_layout(after, False)  # noqa: F821
layout = view.cellview(index).layout()
top = layout.top_cell()

# the shapes that differ, on a marker layer
marker = layout.layer(pya.LayerInfo(999, 0))
search = box.to_itype(layout.dbu)
count = 0
for name in changed:
    number, datatype = (int(value) for value in name.split("/"))
    regions = []
    for source in (old, layout):
        found = source.find_layer(number, datatype)
        region = pya.Region()
        if found is not None:
            region = pya.Region(source.top_cell().begin_shapes_rec_touching(found, search)) & pya.Region(search)
        regions.append(region.merged())
    difference = regions[0] ^ regions[1]
    top.shapes(marker).insert(difference)
    count += difference.count()

view.load_layer_props(os.path.join(base, "KLayout/asap7.lyp"))
view.max_hier()
node = pya.LayerPropertiesNode()
node.source = "999/0@1"
node.fill_color = 0xff00ff
node.frame_color = 0xff00ff
node.width = 2
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.zoom_box(box)
view.save_image(out_file, 900, 825)  # noqa: F821
print(f"picture: {count} differing shapes outlined in {out_file}")  # noqa: F821
