#!/usr/bin/env python3
"""Fit the capacitance per um of each routing layer to an extracted layout.

Usage: layer_capacitance.py ROUTED.def EXTRACTED.spef

Each routed net's capacitance in the SPEF is taken as a sum over layers of its
wire length times the layer's capacitance per um, plus a constant for pins and
vias, and the figures come from a least-squares fit over every net with more
than 50 um of wire. A layer with less than 1 mm of wire in all gets no figure.
The last line is the level's RLD_LAYER_CAPACITANCE setting.
"""
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
POINT = re.compile(r"\(\s*([\d*]+)\s+([\d*]+)(?:\s+\d+)?\s*\)")


def wire_lengths(def_file):
    lengths = {}
    units = 1000.0
    net = None
    in_nets = False
    for line in open(def_file):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1].replace("\\", "")
            lengths[net] = numpy.zeros(len(LAYERS))
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
        if not match or net is None or match.group(1) not in LAYERS:
            continue
        points = []
        for x, y in POINT.findall(match.group(2)):
            last_x, last_y = points[-1] if points else (0, 0)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[net][LAYERS.index(match.group(1))] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return lengths


def net_capacitance(spef_file):
    names = {}
    capacitance = {}
    in_map = False
    for line in open(spef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            in_map = True
            continue
        if in_map and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
            continue
        if words[0] == "*D_NET":
            in_map = False
            capacitance[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    return capacitance


lengths = wire_lengths(sys.argv[1])
capacitance = net_capacitance(sys.argv[2])
nets = [name for name in lengths if name in capacitance and lengths[name].sum() > 50.0]
if not nets:
    raise SystemExit("no routed net of the DEF has parasitics in the SPEF")
wire = numpy.array([lengths[name] for name in nets])
total = numpy.array([capacitance[name] for name in nets])
used = [index for index in range(len(LAYERS)) if wire[:, index].sum() > 1000.0]
fit, *_ = numpy.linalg.lstsq(numpy.column_stack([wire[:, used], numpy.ones(len(nets))]), total, rcond=None)
print(f"{len(nets)} nets")
for index, value in zip(used, fit):
    print(f"{LAYERS[index]:10} {value * 1000.0:.3f} fF/um over {wire[:, index].sum():,.0f} um")
print("RLD_LAYER_CAPACITANCE = " + " ".join(f"{LAYERS[index]} {value * 1000.0:.3f}" for index, value in zip(used, fit)))
