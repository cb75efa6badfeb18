#!/usr/bin/env python3
"""Deliberate test fault: the grade's tile at its floorplan made to hold about 2% more cell area, as if
synthesis at the faster target had grown it, by giving inverters the footprint of a four-input mux, so
that the floorplan check must find the tile's utilization outside its band.

usage: python3 tests/faults/tile_cells_grown.py FLOORPLAN_DEF
"""
import re
import sys

path = sys.argv[1]
text = open(path).read()
count = 0


def grow(match):
    global count
    if count >= 600:
        return match.group(0)
    count += 1
    return match.group(1) + "sg13g2_mux4_1"


text = re.sub(r"(- \S+ )sg13g2_inv_1\b", grow, text)
if count < 600:
    sys.exit(f"only {count} inverters in {path}")
open(path, "w").write(text)
print(f"{count} inverters given a mux's footprint in {path}")
