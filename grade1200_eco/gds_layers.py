# Layers whose drawn shapes differ between release 2.1's and 2.2's GDS: the masks that the ECO costs
# Run as: klayout -zz -rd before=GDS -rd after=GDS -rd out_file=TXT -r grade1200_eco/gds_layers.py

import collections
import sys

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


# Each cell's own shapes and placements, so that a difference can be found without flattening
def contents(layout):
    items = collections.Counter()
    boxes = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                key = (cell.name, info.layer, info.datatype, str(shape))
                items[key] += 1
                boxes[key] = shape.bbox()
        for instance in cell.each_inst():
            key = (cell.name, instance.cell.name, str(instance.cplx_trans), instance.size())
            items[key] += 1
            boxes[key] = instance.bbox()
    return items, boxes


before_layout = read(before)  # noqa: F821 (set by -rd)
after_layout = read(after)  # noqa: F821
before_items, before_boxes = contents(before_layout)
after_items, after_boxes = contents(after_layout)
removed = before_items - after_items
added = after_items - before_items
if not before_items or not after_items:
    sys.exit("no shapes read")

# The differences lie in the top cell; the window around them is compared flat, layer by layer.
window = pya.Box()
for key in removed:
    window += before_boxes[key]
for key in added:
    window += after_boxes[key]
window = window.enlarged(1000, 1000)

lines = [f"differing items: {sum(removed.values())} only in 2.1, {sum(added.values())} only in 2.2 "
         f"(shapes and cell or via placements, each cell's own)"]
changed = []
if not window.empty():
    dbu = before_layout.dbu
    lines.append(f"window compared flat: ({window.left * dbu:.3f}, {window.bottom * dbu:.3f}) to "
                 f"({window.right * dbu:.3f}, {window.top * dbu:.3f}) um")
    lines.append(f"{'layer':>8} {'area 2.1 um2':>13} {'area 2.2 um2':>13} {'XOR um2':>9}  result")
    keys = sorted({(info.layer, info.datatype) for layout in (before_layout, after_layout)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    for layer, datatype in keys:
        regions = []
        for layout in (before_layout, after_layout):
            index = layout.find_layer(layer, datatype)
            region = pya.Region()
            if index is not None:
                region = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, window)) & pya.Region(window)
            regions.append(region.merged())
        difference = regions[0] ^ regions[1]
        area = [region.area() * dbu * dbu for region in regions]
        xor = difference.area() * dbu * dbu
        if xor > 0:
            changed.append(f"{layer}/{datatype}")
        lines.append(f"{layer:>5}/{datatype:<3} {area[0]:>13.4f} {area[1]:>13.4f} {xor:>9.4f}  "
                     f"{'CHANGED' if xor > 0 else 'same'}")
lines.append(f"layers changed: {' '.join(changed) if changed else 'none'}")

with open(out_file, "w") as handle:  # noqa: F821
    handle.write("\n".join(lines) + "\n")
