#!/usr/bin/env python3
"""Antenna ratios of a merged layout, with a net's protection at each metal counted only from
diffusion joined at or below that metal."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# The kit's deck counts a net as protected at every metal once any diffusion joins it, even where
# only a higher metal makes that joint. A tile's input net at the top, or a top gate driven from a
# tile's output, is driven from diffusion that the lower metals of the net do not reach, so the
# deck's own verdict misses the charge collected while those metals are etched. The copy written
# here takes a diode into account only where it is joined at the metal being judged.
EDITS = [
    ("script directory",
     re.compile(r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", re.M),
     lambda match, kit: f"{match.group(1)}script_dir = '{kit}'"),
    ("ratio at each metal",
     re.compile(r"\{ var => eval\(layer\.to_s\) \},\n( *)\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\""),
     lambda match, kit: ("{ 'd' => diode, var => eval(layer.to_s) },\n"
                         f"{match.group(1)}\"put('#{{ratio_name}}', area(d) > 0.16 ? 0 : area(#{{var}}) / area)\"")),
    ("diode flag",
     re.compile(r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)"),
     lambda match, kit: "put('has_diode', 0)"),
]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SHOWN = 30


def write_deck(kit_deck, target):
    kit = os.path.dirname(os.path.abspath(kit_deck))
    with open(kit_deck) as handle:
        text = handle.read()
    for label, pattern, replace in EDITS:
        found = pattern.findall(text)
        if len(found) != 1:
            raise RuntimeError(f"the kit's deck {kit_deck} has {len(found)} places for the {label} edit, not one")
        text = pattern.sub(lambda match: replace(match, kit), text)
    with open(target, "w") as handle:
        handle.write(text)


def read_report(path):
    root = ET.parse(path).getroot()
    categories = [entry.findtext("name").strip("'") for entry in root.find("categories")]
    markers = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        ratio = 0.0
        where = ""
        values = item.find("values")
        for value in values if values is not None else []:
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                where = text.split(":", 1)[1].strip()
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match and (match.group(1).endswith("_ratio") or match.group(1).startswith("sum_")):
                ratio = max(ratio, float(match.group(2)))
        markers.append((category, ratio, where))
    return categories, markers


def read_sizes(lef_paths):
    """Width and height of every macro in the LEF files, in um."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes


def read_placement(def_path, sizes):
    """Each placed component of the DEF as (name, master, x0, y0, x1, y1) in um, and each
    component's pins as {name: [(pin, net)]}."""
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place or master not in sizes:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name.replace("\\", ""), master, x, y, x + width, y + height))
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.S | re.M):
        net, rest = match.groups()
        head = rest.split("+", 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pins.setdefault(inst.replace("\\", ""), []).append((pin, net.replace("\\", "")))
    return components, pins


def locate(components, pins, where):
    """The component under the middle of a marker's shape, with its pins' nets."""
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", where)]
    if len(numbers) < 2:
        return "at an unread place"
    xs, ys = numbers[0::2], numbers[1::2]
    x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    found = [entry for entry in components if entry[2] <= x <= entry[4] and entry[3] <= y <= entry[5]]
    if not found:
        return f"at ({x:.2f}, {y:.2f}), in no component"
    name, master = min(found, key=lambda entry: (entry[4] - entry[2]) * (entry[5] - entry[3]))[:2]
    joined = " ".join(f"{pin}={net}" for pin, net in pins.get(name, []))
    return f"at ({x:.2f}, {y:.2f}) in {name} ({master}): {joined}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-deck", required=True, help="the kit's antenna deck")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to name the cell under each marker")
    parser.add_argument("--lef", action="append", default=[], help="a LEF with the sizes of the DEF's cells")
    args = parser.parse_args()

    print("antenna check, protection counted at each metal from diffusion joined at or below it")
    print(f"  layout     {args.gds} ({args.top})")
    print(f"  kit deck   {args.kit_deck}")
    for path in [args.gds, args.kit_deck] + ([args.def_file] if args.def_file else []) + args.lef:
        if not os.path.isfile(path):
            print(f"missing: {path}")
            print("FAIL antenna: an input is missing")
            return 1
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.abspath(os.path.join(args.out, "antenna_joined_below.drc"))
    report = os.path.abspath(os.path.join(args.out, f"{args.top}.lyrdb"))
    log = os.path.join(args.out, f"{args.top}.log")
    try:
        write_deck(args.kit_deck, deck)
    except (OSError, RuntimeError) as error:
        print(f"FAIL antenna: {error}")
        return 1
    if os.path.exists(report):
        os.remove(report)

    # the deck writes a relative report path beside the layout, so both paths are absolute
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}"]
    print(f"  deck       {deck}")
    print(f"  log        {log}")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL antenna: the deck stopped with exit code {result.returncode}; see {log}")
        return 1
    if not os.path.isfile(report):
        print(f"FAIL antenna: the deck wrote no report {report}")
        return 1
    try:
        categories, markers = read_report(report)
    except (ET.ParseError, AttributeError, ValueError) as error:
        print(f"FAIL antenna: {report} not understood: {error}")
        return 1
    expected = [f"Ant.b_{metal}" for metal in METALS]
    absent = [name for name in expected if name not in categories]
    if absent:
        print(f"FAIL antenna: the report has no rule {' '.join(absent)}")
        return 1

    print(f"  rules      {len(categories)} read from the report")
    by_rule = {}
    for category, ratio, _ in markers:
        count, worst = by_rule.get(category, (0, 0.0))
        by_rule[category] = (count + 1, max(worst, ratio))
    for category in categories:
        if category in by_rule:
            count, worst = by_rule[category]
            print(f"  {category:<18} {count:6d} markers, highest ratio {worst:.1f}")
    components, pins = [], {}
    if markers and args.def_file:
        try:
            components, pins = read_placement(args.def_file, read_sizes(args.lef))
        except (OSError, AttributeError, ValueError) as error:
            print(f"FAIL antenna: {args.def_file} not understood: {error}")
            return 1
    for category, ratio, where in sorted(markers, key=lambda marker: -marker[1])[:SHOWN]:
        place = locate(components, pins, where) if components else f"at {where}"
        print(f"  marker {category} ratio {ratio:.1f} {place}")
    if markers:
        print(f"FAIL antenna: {len(markers)} markers on {args.top}")
        return 1
    print(f"PASS antenna: no marker on {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
