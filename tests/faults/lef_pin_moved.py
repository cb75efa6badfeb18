#!/usr/bin/env python3
"""Deliberate test fault: one pin of a level's LEF moved by one Metal2 track (0.48 um), so that the
drop-in check must find the pin's shape unlike release 1.2's.

usage: python3 tests/faults/lef_pin_moved.py LEF [PIN]   (PIN: the first signal pin unless named)
"""
import re
import sys

path = sys.argv[1]
name = sys.argv[2] if len(sys.argv) > 2 else None
text = open(path).read()
for pin in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
    if (name is None or pin.group(1) == name) and "USE POWER" not in pin.group(2) and "USE GROUND" not in pin.group(2):
        rect = re.search(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", pin.group(0))
        moved = (f"RECT  {float(rect.group(1)) + 0.48:g} {rect.group(2)} {float(rect.group(3)) + 0.48:g} "
                 f"{rect.group(4)} ;")
        start = pin.start() + rect.start()
        text = text[:start] + moved + text[pin.start() + rect.end():]
        open(path, "w").write(text)
        print(f"pin {pin.group(1)} moved by 0.48 um in {path}")
        break
else:
    sys.exit(f"no such pin in {path}")
