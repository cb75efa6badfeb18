# deliberate test bug: an inverter beside a layout whose input runs on a 400 um Metal2 line and
# whose own output joins that line only through Metal3, so that the line is etched with no
# diffusion on it; the antenna check must reject it
# usage: python3 tests/faults/antenna_driver_above.py GDS [OUTPUT]
import sys

import klayout.db as db

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit(f"no sg13g2_inv_1 in {source}")
um = int(round(1 / layout.dbu))


def shape_layer(layer, datatype):
    return layout.layer(layer, datatype)


# pins from the cell's labels
labels = {}
for shape in inverter.shapes(shape_layer(8, 25)).each():
    if shape.is_text():
        labels[shape.text_string] = shape.text_pos
if "A" not in labels or "Y" not in labels:
    sys.exit("sg13g2_inv_1 has no A and Y labels on Metal1")

# clear of the layout, with the line running away from it
box = top.bbox()
origin = db.Point(box.right + 450 * um, box.bottom + 50 * um)
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(origin.x, origin.y))))
via1, metal2, via2, metal3 = (shape_layer(*pair) for pair in ((19, 0), (10, 0), (29, 0), (30, 0)))
half = 95


def via_at(point, layer):
    top.shapes(layer).insert(db.Box(point.x - half, point.y - half, point.x + half, point.y + half))


pin_a = labels["A"] + db.Vector(origin.x, origin.y)
pin_y = labels["Y"] + db.Vector(origin.x, origin.y)
via_at(pin_a, via1)
top.shapes(metal2).insert(db.Box(pin_a.x - 400 * um, pin_a.y - 130, pin_a.x + half + 20, pin_a.y + 130))

via_at(pin_y, via1)
top.shapes(metal2).insert(db.Box(pin_y.x - 120, pin_y.y - 130, pin_y.x + 120, pin_y.y + 130))
via_at(pin_y, via2)
far = db.Point(pin_a.x - 5 * um, pin_a.y)
via_at(far, via2)
top.shapes(metal3).insert(db.Box(far.x - 200, pin_a.y - 130, pin_y.x + 200, pin_a.y + 130))

layout.write(target)
print(f"inverter with a 400 um Metal2 input line at ({origin.x * layout.dbu:.1f}, {origin.y * layout.dbu:.1f}) um in {target}")
