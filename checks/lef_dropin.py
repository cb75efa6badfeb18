#!/usr/bin/env python3
"""Drop-in check of a speed grade's views: each level's LEF has release 1.2's SIZE and the same pins,
each with the same direction, use and shapes (layer and rectangles of every PORT), so that the grade
takes the 150 MHz macro's place on the chip unchanged. Antenna figures may differ.

usage: lef_dropin.py --pair NAME=GRADE_LEF,REFERENCE_LEF [--pair ...]
"""
import argparse
import re
import sys


def read_lef(path):
    """SIZE and, for each pin, its direction, use and the shapes of its ports."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = " ".join(words[1:])
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = " ".join(words[1:])
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                coordinates = tuple(round(float(value), 4) for value in words[1:] if re.match(r"^-?[\d.]+$", value))
                pins[pin]["shapes"].append((layer, words[0], coordinates))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    for value in pins.values():
        value["shapes"].sort()
    return size, pins


def compare(name, grade_path, reference_path):
    problems = []
    grade_size, grade_pins = read_lef(grade_path)
    reference_size, reference_pins = read_lef(reference_path)
    if grade_size != reference_size:
        problems.append(f"SIZE {grade_size}, release 1.2 {reference_size}")
    for pin in sorted(set(reference_pins) - set(grade_pins)):
        problems.append(f"pin {pin} missing")
    for pin in sorted(set(grade_pins) - set(reference_pins)):
        problems.append(f"pin {pin} added")
    for pin in sorted(set(grade_pins) & set(reference_pins)):
        for key in ("direction", "use", "shapes"):
            if grade_pins[pin][key] != reference_pins[pin][key]:
                problems.append(f"pin {pin}: {key} {grade_pins[pin][key]}, release 1.2 {reference_pins[pin][key]}")
    shapes = sum(len(value["shapes"]) for value in grade_pins.values())
    if problems:
        print(f"FAIL drop-in {name}: {len(problems)} differences from release 1.2 ({grade_path} against {reference_path})")
        for problem in problems[:20]:
            print(f"  {problem}")
        return False
    print(f"PASS drop-in {name}: SIZE {grade_size}, {len(grade_pins)} pins with {shapes} shapes equal to release 1.2's")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", action="append", required=True, help="NAME=GRADE_LEF,REFERENCE_LEF")
    args = parser.parse_args()
    ok = True
    for pair in args.pair:
        name, _, files = pair.partition("=")
        grade, _, reference = files.partition(",")
        if not grade or not reference:
            print(f"FAIL drop-in: '{pair}' is not NAME=GRADE_LEF,REFERENCE_LEF")
            return 1
        try:
            ok = compare(name, grade, reference) and ok
        except (OSError, ValueError) as error:
            print(f"FAIL drop-in {name}: {error}")
            ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
