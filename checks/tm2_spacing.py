#!/usr/bin/env python3
"""Hold TopMetal2 lines wider than 5 um to 5 um of space where they run side by side for over 50 um."""

import argparse
import os
import sys

import klayout.db as db

WIDTH_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SHOWN = 40


def layer_of(map_file, name):
    """Layer and datatype that the layer map gives to the drawn wires of a layer."""
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#") or words[0] != name:
                continue
            if "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    raise RuntimeError(f"{map_file} gives no drawn layer for {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    args = parser.parse_args()

    print(f"{args.layer} spacing: lines wider than {WIDTH_UM} um keep {SPACE_UM} um where they run "
          f"side by side for over {RUN_UM} um")
    print(f"  layout     {args.gds}")
    print(f"  layer map  {args.layer_map}")
    if not os.path.isfile(args.gds):
        print(f"missing: {args.gds}")
        print(f"FAIL {args.layer} spacing: no layout to check")
        return 1
    try:
        layer, datatype = layer_of(args.layer_map, args.layer)
    except (OSError, RuntimeError) as error:
        print(f"FAIL {args.layer} spacing: {error}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL {args.layer} spacing: no cell {args.top} in {args.gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL {args.layer} spacing: {len(tops)} top cells in {args.gds}; name one with --top")
            return 1
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"FAIL {args.layer} spacing: {args.gds} has no layer {layer}/{datatype}")
        return 1

    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    # An opening by half the width keeps the parts of the metal that are wider than the width.
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    wide.merge()
    print(f"  cell {top.name}, layer {layer}/{datatype}: {metal.count()} merged shapes, "
          f"{wide.count()} wider than {WIDTH_UM} um")

    # The wide parts share their edges with the metal they come from, which would shield every pair, so
    # shielding is off. Space on this layer is at least 2 um and a line at least 2 um wide, so no line
    # can stand between two edges less than 5 um apart.
    run = int(round(RUN_UM / dbu)) + 1
    pairs = metal.separation_check(wide, int(round(SPACE_UM / dbu)), metrics=db.Metrics.Projection,
                                   min_projection=run, shielded=False)
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        along = min(pair.first.length(), pair.second.length())
        found[(box.left, box.bottom, box.right, box.top)] = (pair.distance() * dbu, along * dbu)
    violations = sorted((left * dbu, bottom * dbu, right * dbu, top_edge * dbu, *figures)
                        for (left, bottom, right, top_edge), figures in found.items())
    for left, bottom, right, top_edge, space, along in violations[:SHOWN]:
        print(f"  violation ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top_edge:.3f}) um: "
              f"{space:.3f} um apart over {along:.1f} um")
    if len(violations) > SHOWN:
        print(f"  and {len(violations) - SHOWN} more")

    if violations:
        print(f"FAIL {args.layer} spacing: {len(violations)} violations")
        return 1
    print(f"PASS {args.layer} spacing: no violation among {wide.count()} wide lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
