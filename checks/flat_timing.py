#!/usr/bin/env python3
"""Time the top flat with its tiles, one session for each mode and corner."""

import argparse
import os
import shlex
import subprocess
import sys
import time

SIDES = ("setup", "hold")
GROUPS = {
    "exchange": "x-tap exchange, y_out to y_lanes",
    "tile_inputs": "feeder and control to tile inputs",
    "companion": "companion ring to cmp_pixel",
    "tile_results": "out_pixel and out_valid to the transport register",
}


def pairs(values, what):
    found = {}
    for value in values:
        name, separator, rest = value.partition("=")
        if not separator or not rest:
            raise SystemExit(f"FAIL flat timing: {what} '{value}' is not NAME=VALUE")
        found[name] = rest
    return found


def read_summary(path):
    summary = {"paths": {}, "clocks": [], "srams": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "tiles":
                    summary["tiles"] = fields[2:]
                elif kind in SIDES:
                    summary[kind] = (float(fields[1]), float(fields[2]))
                elif kind == "unannotated":
                    summary["unannotated"] = (int(fields[1]), fields[2:])
                elif kind == "path":
                    slack = None if fields[3] == "none" else float(fields[3])
                    summary["paths"][(fields[1], fields[2])] = (slack, *fields[4:6])
                elif kind == "clock":
                    summary["clocks"].append(fields[1:])
                elif kind == "sram":
                    summary["srams"].append(fields[1:])
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise RuntimeError(f"{path} line {number} not understood: {line.strip()}")
    for key in ("tiles", "setup", "hold", "unannotated"):
        if key not in summary:
            raise RuntimeError(f"{path} has no '{key}' line")
    return summary


def difference(first, second):
    if "-" in (first, second):
        return "-"
    return f"{float(first) - float(second):+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True, help="command that runs the timing script")
    parser.add_argument("--design", default="rld_top")
    parser.add_argument("--tile-master", default="rld_tile")
    parser.add_argument("--sram-master", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="parasitics; {corner} stands for the corner's name")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="parasitics; {corner} stands for the corner's name")
    parser.add_argument("--clock-tree-built", choices=["0", "1"], default="1")
    parser.add_argument("--mode", action="append", default=[], help="MODE=SDC")
    parser.add_argument("--corner", action="append", default=[], help="CORNER=LIBERTY FILES")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = pairs(args.mode, "mode")
    corners = pairs(args.corner, "corner")
    if not modes or not corners:
        print("FAIL flat timing: no mode or no corner given")
        return 1

    def at_corner(path, corner):
        return path.replace("{corner}", corner)

    inputs = [args.top_netlist, args.tile_netlist, *modes.values()]
    inputs += [at_corner(spef, corner) for spef in (args.top_spef, args.tile_spef) for corner in corners]
    inputs += [lib for libs in corners.values() for lib in libs.split()]
    print(f"flat timing of {args.design} with its {args.tile_master} instances")
    for label, path in (("top netlist", args.top_netlist), ("top parasitics", args.top_spef),
                        ("tile netlist", args.tile_netlist), ("tile parasitics", args.tile_spef)):
        print(f"  {label:16} {path}")
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"missing: {path}")
        print(f"FAIL flat timing: {len(missing)} inputs missing")
        return 1

    print(f"  session          {args.session}")
    results = {}
    failures = []
    for mode, sdc in modes.items():
        for corner, libs in corners.items():
            folder = os.path.join(args.out, f"{mode}_{corner}")
            os.makedirs(folder, exist_ok=True)
            summary_file = os.path.join(folder, "summary.txt")
            if os.path.exists(summary_file):
                os.unlink(summary_file)
            environment = dict(os.environ, DESIGN=args.design, TILE_MASTER=args.tile_master,
                               SRAM_MASTER=args.sram_master, MODE=mode, CORNER=corner, LIB_FILES=libs,
                               TOP_NETLIST=args.top_netlist, TOP_SPEF=at_corner(args.top_spef, corner),
                               TILE_NETLIST=args.tile_netlist, TILE_SPEF=at_corner(args.tile_spef, corner),
                               SDC_FILE=sdc,
                               CLOCK_TREE_BUILT=args.clock_tree_built, REPORT_DIR=folder)
            log = os.path.join(args.out, f"{mode}_{corner}.log")
            start = time.time()
            with open(log, "w") as handle:
                status = subprocess.run(shlex.split(args.session), env=environment, stdout=handle,
                                        stderr=subprocess.STDOUT).returncode
            print(f"  session {mode}/{corner}: {sdc}, {libs}; {time.time() - start:.0f} s, log {log}")
            if status != 0:
                failures.append(f"the {mode}/{corner} session ended with status {status} (see {log})")
                continue
            try:
                results[(mode, corner)] = read_summary(summary_file)
            except (OSError, RuntimeError) as error:
                failures.append(f"{mode}/{corner}: {error}")

    if results:
        tiles = next(iter(results.values()))["tiles"]
        print(f"\ntiles: {', '.join(tiles)}")
        print(f"\n{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>11} {'hold WNS':>10} {'TNS':>11}  (ns)")
    for (mode, corner), result in results.items():
        setup, hold = result["setup"], result["hold"]
        print(f"{mode:6} {corner:6} {setup[0]:10.3f} {setup[1]:11.3f} {hold[0]:10.3f} {hold[1]:11.3f}")
        for side, (worst, total) in (("setup", setup), ("hold", hold)):
            if worst < 0:
                failures.append(f"{side} slack {worst:.3f} ns (TNS {total:.3f}) in {mode}/{corner}")
        count, names = result["unannotated"]
        if count:
            failures.append(f"{count} driven nets without parasitics in {mode}/{corner}, such as {', '.join(names[:3])}")

    if results:
        print("\nworst paths across the tile boundary (ns)")
    for (mode, corner), result in results.items():
        for group, meaning in GROUPS.items():
            for side in SIDES:
                path = result["paths"].get((group, side))
                if path is None or path[0] is None:
                    failures.append(f"no {side} path found for {meaning} in {mode}/{corner}")
                    continue
                slack, start, end = path
                print(f"  {mode}/{corner} {group:12} {side:5} {slack:8.3f}  {start} -> {end}")

    if results:
        print("\nclock arrival at register clock pins (ns, mean of early and late: count mean min max)")
    for (mode, corner), result in results.items():
        by_tile = {}
        for kind, name, *spread in result["clocks"]:
            if kind == "top":
                print(f"  {mode}/{corner} top registers on {name}: {' '.join(spread)}")
                continue
            by_tile.setdefault(name, {})[kind] = spread
        for name, kinds in by_tile.items():
            tile, launch, capture = kinds["tile"], kinds["launch"], kinds["capture"]
            print(f"  {mode}/{corner} {name}: tile {' '.join(tile)}; top launching {' '.join(launch)} "
                  f"(tile {difference(tile[1], launch[1])}); top capturing {' '.join(capture)} "
                  f"(tile {difference(tile[1], capture[1])})")

    if results:
        print("\nSRAM clock pins against their registers (ns: clock; inputs' registers count mean min max; "
              "read registers count mean min max)")
    for (mode, corner), result in results.items():
        for name, clock, *spreads in result["srams"]:
            inputs, outputs = spreads[:4], spreads[4:]
            print(f"  {mode}/{corner} {name}: {clock}; {' '.join(inputs)} (clock {difference(clock, inputs[1])}); "
                  f"{' '.join(outputs)} (clock {difference(clock, outputs[1])})")

    print(f"\nreports in {args.out}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL flat timing: {len(failures)} problems")
        return 1
    print("PASS flat timing: setup and hold met in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
