#!/usr/bin/env python3
"""Sort the failing endpoints of one or more timing sessions into the path classes of the speed
grade's closure plan (specification, Speed grades), with the worst slack and the number of failing
endpoints of each class.

Each input is LABEL=FILE, a table from scripts/endpoint_slacks.tcl: slack, startpoint, endpoint, launch
clock and capture clock, tab-separated. Names may carry a tile instance's prefix (g_lane[N].u_tile/).
"""
import argparse
import re
import sys

CLASSES = [
    ("crossing", "crossings between clk and pclk"),
    ("sram_read", "SRAM read"),
    ("sram_write", "SRAM write"),
    ("reset", "core reset release into the tiles"),
    ("companion", "companion pixel, ring to tiles"),
    ("exchange", "x-tap exchange"),
    ("config", "coefficient and mode fan-out"),
    ("divider", "divider steps"),
    ("arithmetic", "multipliers and adder trees"),
    ("ports", "stream and APB ports"),
    ("other", "other paths"),
]
TILE = re.compile(r"^g_lane\[\d+\]\.u_tile/")
STREAM_APB = re.compile(r"^(win_t|cmp_t|out_t|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|irq)")


def inside(name):
    """The name within its tile, or None for a name of the top."""
    return TILE.sub("", name) if TILE.match(name) else None


def is_port(name):
    return "/" not in name


def classify(start, end, launch, capture, level):
    if launch not in ("-", "") and capture not in ("-", "") and launch != capture:
        return "crossing"
    if "u_macro/" in start:
        return "sram_read"
    if "u_macro/" in end:
        return "sram_write"
    tile_start = inside(start) if level != "tile" else start
    tile_end = inside(end) if level != "tile" else end
    if start.startswith("u_core_reset.") or (level == "tile" and start == "rst_n"):
        return "reset"
    if end.endswith("/rst_n") and TILE.match(end):
        return "reset"
    if start.startswith("u_ring.") or (level == "tile" and start.startswith("cmp_pixel")):
        return "companion"
    if level == "tile" and (start.startswith("y_lanes") or end.startswith("y_out")):
        return "exchange"
    if tile_start is not None and tile_end is not None and level != "tile" \
            and TILE.match(start).group(0) != TILE.match(end).group(0):
        return "exchange"
    if level != "tile" and TILE.match(end) and re.search(r"/y_lanes\[", end):
        return "exchange"
    if is_port(start) and STREAM_APB.match(start) or is_port(end) and STREAM_APB.match(end):
        return "ports"
    base_start = tile_start if tile_start is not None else start
    base_end = tile_end if tile_end is not None else end
    if re.match(r"^(coef|mode|cfg_|u_control\.cfg_)", base_start):
        return "config"
    if base_end.startswith("u_divmul."):
        return "divider"
    if re.match(r"^u_[xyz]\.", base_end):
        return "arithmetic"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=FILE, LABEL one of tile, top, flat")
    parser.add_argument("--under", type=float, default=0.0, help="count endpoints with slack under this (ns)")
    args = parser.parse_args()
    columns = []
    for item in args.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"path_classes: '{item}' is not LABEL=FILE")
        level = "tile" if label.startswith("tile") else "top"
        found = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"path_classes: {path} line {number} not understood: {line.strip()}")
                slack = float(fields[0])
                if slack >= args.under:
                    continue
                name = classify(fields[1], fields[2], fields[3], fields[4], level)
                worst, count, example = found.get(name, (slack, 0, fields[1] + " -> " + fields[2]))
                if slack <= worst:
                    worst, example = slack, fields[1] + " -> " + fields[2]
                found[name] = (worst, count + 1, example)
        columns.append((label, found))
    print(f"path classes, endpoints with slack under {args.under:.3f} ns: worst slack (ns) / endpoints")
    print(f"{'class':40s}" + "".join(f"{label:>20s}" for label, _ in columns))
    for key, title in CLASSES:
        cells = []
        for _, found in columns:
            if key in found:
                cells.append(f"{found[key][0]:+.3f} / {found[key][1]}")
            else:
                cells.append("-")
        print(f"{title:40s}" + "".join(f"{cell:>20s}" for cell in cells))
    for label, found in columns:
        for key, title in CLASSES:
            if key in found:
                print(f"{label}: {title}: worst {found[key][2]}")


if __name__ == "__main__":
    main()
