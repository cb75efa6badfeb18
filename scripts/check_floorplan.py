#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the specification."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
TILE_UTILIZATION = 68.0
TILE_UTILIZATION_TOLERANCE = 2.0
TILE_CHANNEL_MAX = 40.0
SRAM_CHANNEL_MIN = 60.0
BAND_UTILIZATION_MAX = 60.0
CHAIN_FLOPS_MAX = 1000
TOP_LAYER = {"top": "TopMetal2", "tile": "Metal5"}

SOUTH_PORTS = ["win_t*", "cmp_t*", "out_t*", "clk", "rst_n"]
WEST_APB = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr",
            "pclk", "presetn", "irq"]
WEST_SCAN = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
SIDE_BY_ORIENT = {  # where an edge that faces south in the LEF ends up
    "N": "south", "FN": "south", "S": "north", "FS": "north",
    "E": "west", "FE": "east", "W": "east", "FW": "west"}

failures = []


def report(name, ok, detail):
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(f"{name}: {detail}")


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(p.replace("*", ".*"), base) for p in patterns)


def make_variables(config, overrides, names):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    printer = "print-%:\n\t@echo '$*=$($*)'\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(printer)
    makefiles = ["-f", config]
    values = {}
    for attempt in range(2):
        command = ["make", "-s", "--no-print-directory", *makefiles, "-f", handle.name,
                   f"FLOW_HOME={flow_home}", *overrides, *[f"print-{n}" for n in names]]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
        values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
        platform = values.get("PLATFORM", "")
        platform_config = os.path.join(flow_home, "platforms", platform, "config.mk")
        if attempt == 0 and platform and os.path.exists(platform_config):
            makefiles += ["-f", platform_config]
            overrides = overrides + [f"PLATFORM_DIR={os.path.dirname(platform_config)}"]
    os.unlink(handle.name)
    return {k: v.strip() for k, v in values.items()}


def read_lef(paths, macros, layers, sites):
    for path in paths:
        macro = pin = site = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and macro is None and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "LAYER" and macro is None and len(words) > 1 and words[1] != ";":
                    current_layer = words[1]
                elif words[0] == "TYPE" and macro is None and words[1] == "ROUTING":
                    if current_layer not in layers:
                        layers.append(current_layer)
                elif words[0] == "MACRO":
                    macro = macros[words[1]] = {"size": (0, 0), "pins": {}, "class": ""}
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = macro["pins"][words[1]] = {"direction": "", "use": "SIGNAL", "rects": []}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif pin is not None and in_port and words[0] == "RECT":
                    pin["rects"].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == "PORT":
                        in_port = False
                    elif pin is not None:
                        pin = None
                    elif macro is not None:
                        macro = None
                elif words[0] == "END" and pin is not None and in_port:
                    in_port = False


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "wire_layers": set(), "units": 1000.0}
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design["units"] = scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise RuntimeError("no DIEAREA")
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale, site))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not found:
            raise RuntimeError(f"no {name} section")
        return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]

    for statement in section("COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"][words[1].replace("\\", "")] = {
            "master": words[2],
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None}
    for statement in section("PINS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        kind = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"][words[1].replace("\\", "")] = {
            "net": net.group(1).replace("\\", "") if net else words[1],
            "direction": kind.group(1) if kind else "",
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "special": bool(special)}
    for statement in section("NETS"):
        name = statement.split()[1].replace("\\", "")
        head = statement.split("+")[0]
        design["nets"][name] = [(a.replace("\\", ""), b.replace("\\", ""))
                                for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if blockages:
        hard = r"-\s+PLACEMENT\s+(?:\+\s+PUSHDOWN\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        for rect in re.finditer(hard, blockages.group(1)):
            design["blockages"].append(tuple(int(v) / scale for v in rect.groups()))
    return design


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def facing(component, macros):
    """Side of the placed macro that its signal pins face."""
    pins = [p for p in macros[component["master"]]["pins"].values()
            if p["use"] not in ("POWER", "GROUND") and p["rects"]]
    width, height = macros[component["master"]]["size"]
    ys = [(r[1] + r[3]) / 2 for p in pins for r in p["rects"]]
    if not ys:
        return "none"
    lef_side = "south" if sum(ys) / len(ys) < height / 2 else "north"
    side = SIDE_BY_ORIENT.get(component["orient"], "unknown")
    if lef_side == "north":
        side = {"south": "north", "north": "south"}.get(side, side)
    return side


def last_index(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[-1]) if numbers else -1


def check_outline(design, level):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    if level == "top":
        report("aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
               f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.4f}:1 against {ASPECT}:1 within 1%")
    else:
        print(f"info die {x1 - x0:.2f} x {y1 - y0:.2f} um")


def check_pins(design, level):
    die = design["die"]
    pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    unplaced = [n for n, p in pins.items() if p["location"] is None]
    report("pins placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)} signal pins placed"
           + (f", unplaced such as {unplaced[0]}" if unplaced else ""))
    placed = {n: p["location"] for n, p in pins.items() if p["location"]}
    if level == "tile":
        wrong = [n for n, loc in placed.items() if pin_side(loc, die) != "south"]
        report("tile pin side", not wrong, f"{len(placed) - len(wrong)} of {len(placed)} on the south edge"
               + (f", {wrong[0]} on the {pin_side(placed[wrong[0]], die)} edge" if wrong else ""))
        return
    expected = {}
    for name in placed:
        if matches(name, SOUTH_PORTS):
            expected[name] = "south"
        elif matches(name, WEST_APB + WEST_SCAN):
            expected[name] = "west"
    unassigned = sorted(set(placed) - set(expected))
    report("pin groups", not unassigned, f"{len(expected)} ports in the south and west groups"
           + (f", {len(unassigned)} in none such as {unassigned[0]}" if unassigned else ""))
    wrong = [n for n, side in expected.items() if pin_side(placed[n], die) != side]
    report("pin sides", not wrong, f"{len(expected) - len(wrong)} of {len(expected)} on their edge"
           + (f", {wrong[0]} on the {pin_side(placed[wrong[0]], die)} edge" if wrong else "")
           + (f" and {len(wrong) - 1} more" if len(wrong) > 1 else ""))
    centre = (die[0] + die[2]) / 2
    width = die[2] - die[0]
    off = [n for n in ("clk", "rst_n") if n in placed and abs(placed[n][0] - centre) > 0.05 * width]
    report("clock and reset at the centre", not off and "clk" in placed and "rst_n" in placed,
           "clk and rst_n within 5% of the die width from the south edge's centre"
           + (f", {off[0]} at x {placed[off[0]][0]:.1f}" if off else ""))
    apb = [placed[n][1] for n in placed if matches(n, WEST_APB)]
    scan = [placed[n][1] for n in placed if matches(n, WEST_SCAN)]
    if apb and scan:
        report("scan north of APB", min(scan) > max(apb),
               f"APB pins up to y {max(apb):.1f}, scan pins from y {min(scan):.1f}")
    else:
        report("scan north of APB", False, "APB or scan ports missing")


def check_macros(design, macros, config):
    components = design["components"]
    blocks = {n: c for n, c in components.items()
              if macros.get(c["master"], {}).get("class") == "BLOCK"}
    unplaced = [n for n, c in blocks.items() if c["location"] is None]
    report("macros placed", not unplaced and bool(blocks), f"{len(blocks) - len(unplaced)} of {len(blocks)}")
    if unplaced:
        return None
    boxes = {n: box(c, macros) for n, c in blocks.items()}
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b]) > 0]
    report("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs"
           + (f", such as {overlaps[0][0]} and {overlaps[0][1]}" if overlaps else ""))
    die = design["die"]
    outside = [n for n, b in boxes.items()
               if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    report("macros inside the die", not outside, f"{len(outside)} outside" + (f": {outside[0]}" if outside else ""))

    keepout = config.get("RLD_KEEPOUT") or config.get("MACRO_PLACE_HALO", "")
    halo = [float(v) for v in keepout.split()]
    halo = halo * 2 if len(halo) == 1 else halo
    if len(halo) != 2 or max(halo) <= 0:
        report("keep-outs", False, "no keep-out (RLD_KEEPOUT or MACRO_PLACE_HALO) in the configuration")
    else:
        zones = [(b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]) for b in boxes.values()]
        inside = [n for n, c in components.items() if n not in blocks and c["location"]
                  and c["master"] in macros and any(overlap(box(c, macros), z) > 1e-6 for z in zones)]
        report("keep-outs", not inside, f"no cell within {halo[0]:g} x {halo[1]:g} um of a macro"
               + (f", {len(inside)} are, such as {inside[0]}" if inside else ""))
    return boxes


def check_srams(design, macros, config, boxes):
    master = config.get("RLD_SRAM_MASTER", "")
    srams = {n: c for n, c in design["components"].items() if c["master"] == master}
    if len(srams) != 12:
        report("SRAM rows", False, f"{len(srams)} instances of {master or 'the SRAM master'}, expected 12")
        return None
    ys = sorted({round(c["location"][1], 2) for c in srams.values()})
    rows = {n: ys.index(round(c["location"][1], 2)) + 1 for n, c in srams.items()}
    counts = [sum(1 for r in rows.values() if r == k) for k in range(1, len(ys) + 1)]
    report("SRAM rows", len(ys) == 4 and counts == [3, 3, 3, 3], f"rows of {counts}")
    if len(ys) != 4:
        return None
    wanted = {1: "south", 2: "north", 3: "south", 4: "north"}
    wrong = [n for n in srams if facing(srams[n], macros) != wanted[rows[n]]]
    report("SRAM orientation", not wrong, "rows 1 and 3 face south, rows 2 and 4 north"
           + (f"; {wrong[0]} in row {rows[wrong[0]]} faces {facing(srams[wrong[0]], macros)}" if wrong else ""))
    row_box = {k: (min(boxes[n][1] for n in srams if rows[n] == k), max(boxes[n][3] for n in srams if rows[n] == k))
               for k in range(1, 5)}
    channel = row_box[3][0] - row_box[2][1]
    report("SRAM logic channel", channel >= SRAM_CHANNEL_MIN,
           f"{channel:.2f} um between rows 2 and 3, at least {SRAM_CHANNEL_MIN:g}")
    pattern = config.get("RLD_RING_PATTERN", "")
    ring = {n for n in srams if pattern and re.fullmatch(pattern.replace("*", ".*"), n)}
    misplaced = [n for n in srams if (n in ring and rows[n] > 2) or (n not in ring and rows[n] < 2)]
    report("ring and window rows", len(ring) == 4 and not misplaced,
           f"{len(ring)} ring SRAMs ({pattern or 'no pattern'}) in rows 1 and 2, the window above"
           + (f"; {misplaced[0]} is in row {rows[misplaced[0]]}" if misplaced else ""))
    return row_box


def check_tiles(design, macros, config, boxes):
    master = config.get("RLD_TILE_MASTER", "rld_tile")
    tiles = sorted((n for n, c in design["components"].items() if c["master"] == master), key=last_index)
    if len(tiles) != 4:
        report("tile row", False, f"{len(tiles)} instances of {master}, expected 4")
        return None
    xs = [boxes[n][0] for n in tiles]
    report("tile lane order", xs == sorted(xs), "west to east: " + ", ".join(tiles))
    ys = {round(boxes[n][1], 3) for n in tiles}
    report("tile row", len(ys) == 1, f"tiles at y {sorted(ys)}")
    ordered = sorted(tiles, key=lambda n: boxes[n][0])
    channels = [boxes[b][0] - boxes[a][2] for a, b in zip(ordered, ordered[1:])]
    report("tile channels", all(0 <= c <= TILE_CHANNEL_MAX for c in channels),
           "widths " + ", ".join(f"{c:.2f}" for c in channels) + f" um, at most {TILE_CHANNEL_MAX:g}")
    gaps = [(boxes[a][2], max(boxes[a][1], boxes[b][1]), boxes[b][0], min(boxes[a][3], boxes[b][3]))
            for a, b in zip(ordered, ordered[1:])]
    crowded = [n for n, c in design["components"].items() if c["location"] and c["master"] in macros
               and c["master"] != master and any(overlap(box(c, macros), g) > 1e-6 for g in gaps)]
    report("tile channels free", not crowded, f"{len(crowded)} cells in the channels"
           + (f", such as {crowded[0]}" if crowded else ""))
    wrong = [n for n in tiles if facing(design["components"][n], macros) != "south"]
    report("tile pins face the feeder band", not wrong, "tile pins face south"
           + (f"; {wrong[0]} faces {facing(design['components'][wrong[0]], macros)}" if wrong else ""))
    return min(boxes[n][1] for n in tiles)


def free_area(design, sites, y0, y1, boxes):
    area = 0.0
    for x, y, width, site in design["rows"]:
        row = (x, y, x + width, y + sites.get(site, (0, 0))[1])
        clipped = (row[0], max(row[1], y0), row[2], min(row[3], y1))
        if clipped[3] <= clipped[1]:
            continue
        area += overlap(row, clipped)
        area -= sum(overlap(clipped, b) for b in design["blockages"])
        area -= sum(overlap(clipped, b) for b in boxes.values())
    return area


def cell_area(design, macros, y0, y1, placed_only=True):
    total = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if not master or master["class"] != "CORE" or re.search(r"fill|decap", component["master"]):
            continue
        if component["location"] is None:
            if placed_only:
                continue
        elif not (y0 <= component["location"][1] < y1):
            continue
        total += master["size"][0] * master["size"][1]
    return total


def check_bands(design, macros, sites, boxes, row_box, tile_y):
    if not any(c["location"] for c in design["components"].values()
               if macros.get(c["master"], {}).get("class") == "CORE"):
        report("band utilization", False, "no standard cell is placed")
        return
    core_y0 = min(row[1] for row in design["rows"])
    bands = [("south band", core_y0, row_box[1][0]), ("SRAM band", row_box[1][0], row_box[4][1]),
             ("feeder band", row_box[4][1], tile_y)]
    for name, y0, y1 in bands:
        free = free_area(design, sites, y0, y1, boxes)
        used = cell_area(design, macros, y0, y1)
        share = 100 * used / free if free else 100.0
        report(f"{name} utilization", share <= BAND_UTILIZATION_MAX,
               f"{used:.0f} of {free:.0f} um2 free rows between y {y0:.1f} and {y1:.1f}, "
               f"{share:.1f}% against at most {BAND_UTILIZATION_MAX:g}%")


def check_tile_utilization(floorplan, macros, sites, config):
    used = cell_area(floorplan, macros, float("-inf"), float("inf"), placed_only=False)
    free = free_area(floorplan, sites, float("-inf"), float("inf"), {})
    share = 100 * used / free if free else 0.0
    setting = config.get("CORE_UTILIZATION")
    report("tile utilization", abs(share - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE,
           f"{used:.0f} um2 of cells in {free:.0f} um2 of rows, {share:.1f}% at the floorplan against "
           f"{TILE_UTILIZATION:g} +/- {TILE_UTILIZATION_TOLERANCE:g}" + (f" (CORE_UTILIZATION {setting})" if setting else ""))


def check_layers(design, config, layers, level):
    limit = TOP_LAYER[level]
    setting = config.get("MAX_ROUTING_LAYER", "")
    if setting not in layers or limit not in layers:
        report("routing layers", False, f"MAX_ROUTING_LAYER '{setting}' is not a routing layer of the kit")
        return
    report("routing layers", layers.index(setting) <= layers.index(limit),
           f"MAX_ROUTING_LAYER {setting}, at most {limit}")
    above = sorted(l for l in design["wire_layers"] if l in layers and layers.index(l) > layers.index(limit))
    report("routed layers", not above, f"signal wires on {', '.join(above) or 'no layer'} above {limit}")


def trace_chains(design, macros, level, tile_master, scan_required):
    components = design["components"]
    pins_of = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pins_of[(owner, pin)].append(net)

    def direction(owner, pin):
        master = macros.get(components.get(owner, {}).get("master"), {})
        return master.get("pins", {}).get(pin, {}).get("direction")

    def signal_pins(owner, kind):
        master = macros.get(components[owner]["master"], {})
        return [p for p, d in master.get("pins", {}).items()
                if d["direction"] == kind and d["use"] not in ("POWER", "GROUND")]

    def is_buffer(owner):
        if owner not in components:
            return False
        master = macros.get(components[owner]["master"], {})
        return (master.get("class") == "CORE" and len(signal_pins(owner, "INPUT")) == 1
                and len(signal_pins(owner, "OUTPUT")) == 1 and "CLK" not in master.get("pins", {}))

    def is_scan_flop(owner):
        return owner in components and "SCD" in macros.get(components[owner]["master"], {}).get("pins", {})

    def is_lockup(owner):
        """A latch in the chain where it passes from one clock tree to another."""
        pins = macros.get(components.get(owner, {}).get("master"), {}).get("pins", {})
        return "D" in pins and "Q" in pins and ("GATE_N" in pins or "GATE" in pins)

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return owner, pin
            elif direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def sinks(net):
        """Scan inputs, tile scan inputs and ports reached from a net through buffers."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif owner == "PIN":
                    continue
                elif is_buffer(owner) and direction(owner, pin) == "INPUT":
                    out = signal_pins(owner, "OUTPUT")[0]
                    queue.extend(pins_of.get((owner, out), []))
                elif is_lockup(owner) and pin == "D":
                    queue.extend(pins_of.get((owner, "Q"), []))
                elif pin == "SCD" and is_scan_flop(owner):
                    found.append((owner, pin))
                elif components.get(owner, {}).get("master") == tile_master and pin.startswith("scan_in"):
                    found.append((owner, pin))
        return found

    def clock_of(flop):
        net = (pins_of.get((flop, "CLK")) or [None])[0]
        for _ in range(200):
            if net is None:
                return "none"
            source = driver(net)
            if source is None:
                return "undriven"
            owner, pin = source
            if owner == "PIN":
                return pin
            master = macros.get(components[owner]["master"], {})
            if "GCLK" in master.get("pins", {}) and pin == "GCLK":
                net = (pins_of.get((owner, "CLK")) or [None])[0]
            elif is_buffer(owner):
                net = (pins_of.get((owner, signal_pins(owner, "INPUT")[0])) or [None])[0]
            else:
                return f"{owner}/{pin}"
        return "loop"

    outputs = sorted((n for n in design["pins"] if n.startswith("scan_out")), key=last_index)
    inputs = sorted((n for n in design["pins"] if n.startswith("scan_in")), key=last_index)
    if not inputs or len(inputs) != len(outputs):
        report("scan chains", False, f"{len(inputs)} scan_in and {len(outputs)} scan_out ports")
        return

    def stitched(port):
        net = design["pins"][port]["net"]
        source = driver(net)
        if source is None:
            return False
        owner, _ = source
        while is_buffer(owner) or is_lockup(owner):
            data = "D" if is_lockup(owner) else signal_pins(owner, "INPUT")[0]
            source = driver((pins_of.get((owner, data)) or [None])[0])
            if source is None:
                return False
            owner = source[0]
        return owner == "PIN" or is_scan_flop(owner) or components.get(owner, {}).get("master") == tile_master

    done = {p for p in outputs if stitched(p)}
    if len(done) < len(outputs):
        waiting = sorted(set(outputs) - done, key=last_index)
        report("scan stitching", not scan_required,
               f"{len(waiting)} of {len(outputs)} scan_out ports are not driven by a chain yet, such as "
               f"{waiting[0]}" + ("" if scan_required else "; those chains are not checked"))
    for port in inputs:
        index = last_index(port)
        if f"scan_out[{index}]" not in done:
            continue
        flops, clocks = 0, set()
        net = design["pins"][port]["net"]
        end = None
        for _ in range(CHAIN_FLOPS_MAX * 4):
            reached = sinks(net)
            if len(reached) != 1:
                end = f"{len(reached)} scan inputs after {flops} flops"
                break
            owner, pin = reached[0]
            if owner == "PIN":
                end = pin
                break
            if components[owner]["master"] == tile_master:
                out_pin = pin.replace("scan_in", "scan_out")
                net = (pins_of.get((owner, out_pin)) or [None])[0]
                clocks.add(f"{tile_master} chains")
            else:
                flops += 1
                clocks.add(clock_of(owner))
                outs = [p for p in signal_pins(owner, "OUTPUT") if pins_of.get((owner, p))]
                net = pins_of[(owner, outs[0])][0] if outs else None
            if net is None:
                end = f"a dead end after {flops} flops"
                break
        ok = end == f"scan_out[{index}]" and flops <= CHAIN_FLOPS_MAX and len(clocks - {f"{tile_master} chains"}) <= 1
        report(f"scan chain {index}", ok, f"{flops} flops on {', '.join(sorted(clocks)) or 'no clock'}, ends at {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--floorplan-def", help="the tile's floorplan DEF, for its utilization")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--lef", action="append", default=[], help="LEF files besides the configuration's")
    parser.add_argument("--scan", choices=["auto", "required"], default="auto",
                        help="required: unstitched chains fail")
    parser.add_argument("overrides", nargs="*", help="VARIABLE=value, as the flow's make is given them")
    args = parser.parse_args()

    names = ["PLATFORM", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO",
             "RLD_SRAM_MASTER", "RLD_TILE_MASTER", "RLD_RING_PATTERN", "RLD_KEEPOUT", "CORE_UTILIZATION"]
    try:
        config = make_variables(args.config, args.overrides, names)
        lefs = [config.get("TECH_LEF", ""), config.get("SC_LEF", "")] + config.get("ADDITIONAL_LEFS", "").split()
        lefs = [f for f in lefs + args.lef if f]
        missing = [f for f in lefs + [args.def_file] if not os.path.isfile(f)]
        if missing:
            raise RuntimeError(f"missing input {missing[0]}")
        macros, layers, sites = {}, [], {}
        read_lef(lefs, macros, layers, sites)
        design = read_def(args.def_file)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    print(f"info {args.level}: {args.def_file}, {len(design['components'])} components, "
          f"configuration {args.config}")
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    report("views", not unknown, "every master has a LEF view" if not unknown else f"no LEF for {unknown[0]}")

    check_outline(design, args.level)
    check_pins(design, args.level)
    check_layers(design, config, layers, args.level)
    if args.level == "top":
        boxes = check_macros(design, macros, config)
        row_box = tile_y = None
        if boxes is not None:
            row_box = check_srams(design, macros, config, boxes)
            tile_y = check_tiles(design, macros, config, boxes)
        if row_box and tile_y is not None:
            check_bands(design, macros, sites, boxes, row_box, tile_y)
        else:
            report("band utilization", False, "not measured, since the SRAM rows or the tile row are not as planned")
    elif not args.floorplan_def:
        report("tile utilization", False, "no floorplan DEF given (--floorplan-def)")
    else:
        try:
            check_tile_utilization(read_def(args.floorplan_def), macros, sites, config)
        except (OSError, RuntimeError, ValueError) as error:
            report("tile utilization", False, f"floorplan DEF unreadable: {error}")
    trace_chains(design, macros, args.level, config.get("RLD_TILE_MASTER") or "rld_tile", args.scan == "required")

    print(f"{len(failures)} failures" if failures else "floorplan checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
