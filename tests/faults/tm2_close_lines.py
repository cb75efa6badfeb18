# deliberate test bug: two TopMetal2 lines 6 um wide and 100 um long, 3 um apart, drawn into the top
# cell of a layout, which the TopMetal2 spacing check must reject
# usage: python3 tests/faults/tm2_close_lines.py GDS [OUTPUT]
import os
import sys

import klayout.db as db

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source
layer_map = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.map")

layer = None
for line in open(layer_map):
    words = line.split()
    if len(words) >= 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
        layer = int(words[2]), int(words[3])
        break

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
index = layout.layer(*layer)
um = int(round(1 / layout.dbu))
existing = db.Region(top.begin_shapes_rec(index))
start = top.bbox().center()

# a place clear of other TopMetal2, so that the two lines stay apart
for step in range(400):
    x, y = start.x, start.y + step * 5 * um
    clearance = db.Region(db.Box(x - 10 * um, y - 10 * um, x + 110 * um, y + 25 * um))
    if existing.interacting(clearance).is_empty():
        break
else:
    sys.exit("no free place for the lines")

for offset in (0, 9 * um):
    top.shapes(index).insert(db.Box(x, y + offset, x + 100 * um, y + offset + 6 * um))
layout.write(target)
print(f"two close TopMetal2 lines at ({x * layout.dbu:.1f}, {y * layout.dbu:.1f}) um in {target}")
