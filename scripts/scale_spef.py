#!/usr/bin/env python3
"""Copy a SPEF file with every capacitance scaled by a factor.

Usage: scale_spef.py FACTOR IN.spef OUT.spef

Sign-off takes the slow corner's wires at the extraction rules' capacitance
times 1.12 and the fast corner's times 0.88, while the kit's rules give one
nominal set, so the layout's own repair reads scaled copies.
"""
import sys

factor = float(sys.argv[1])
in_cap = False
with open(sys.argv[2]) as source, open(sys.argv[3], "w") as copy:
    for line in source:
        words = line.split()
        if words and words[0] == "*D_NET" and len(words) == 3:
            line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
        elif words and words[0] == "*CAP":
            in_cap = True
        elif words and words[0].startswith("*") and not words[0][1:].isdigit():
            in_cap = False
        elif in_cap and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        copy.write(line)
