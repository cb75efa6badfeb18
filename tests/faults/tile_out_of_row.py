# deliberate test bug: lane tile 1 moved 20 um south, out of the tile row and into the keep-out of the
# feeder band, in a placed top DEF, which the floorplan check must reject
# usage: python3 tests/faults/tile_out_of_row.py PLACED_TOP_DEF [OUTPUT]
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(- g_lane\\\[1\\\]\.u_tile rld_tile .*?(?:FIXED|PLACED) \( -?\d+ )(-?\d+)")
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - 20 * units}", text, count=1)
if count != 1:
    sys.exit(f"no placed lane tile 1 in {source}")
open(target, "w").write(text)
print(f"lane tile 1 moved 20 um south in {target}")
