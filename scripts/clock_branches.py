#!/usr/bin/env python3
"""Summarise the clk arrival at the top's registers by branch of the tree, at each corner.

Reads the tables of scripts/clock_branches.tcl (register, early and late arrival, the first clock
gate behind its clock pin and the cells passed, place) and writes, for each corner, the arrival
midway between early and late by branch: free-running from the clk port, behind the root gate
alone, and behind a register-level gate, then the latest registers and the register-level gates
whose registers lie farthest apart.
"""

import argparse
import statistics
import sys


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["register", "early", "late", "gate", "cells", "x", "y"]:
            sys.exit(f"clock branches: {path} has no header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                register, early, late, gate, cells, x, y = fields
                rows.append((register, (float(early) + float(late)) / 2, gate, int(cells), float(x), float(y)))
            except ValueError:
                sys.exit(f"clock branches: line {number} of {path} not read: {line!r}")
    if not rows:
        sys.exit(f"clock branches: no register in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--root-gate", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    for entry in arguments.table:
        corner, path = entry.split("=", 1)
        rows = read(path)
        times = [row[1] for row in rows]
        lines.append(f"{corner}: {len(rows)} registers, mean {statistics.mean(times):.3f} ns, "
                     f"{min(times):.3f} to {max(times):.3f} ns, spread {max(times) - min(times):.3f} ns")
        branches = {"free-running": [], "root gate alone": [], "register-level gate": []}
        for row in rows:
            if row[2] == "port":
                branches["free-running"].append(row)
            elif row[2] == arguments.root_gate:
                branches["root gate alone"].append(row)
            else:
                branches["register-level gate"].append(row)
        lines.append(f"  {'branch':22s} {'registers':>9s} {'earliest':>9s} {'latest':>9s} {'mean':>7s} {'cells':>7s}")
        for name, members in branches.items():
            if not members:
                continue
            values = [row[1] for row in members]
            depths = [row[3] for row in members]
            lines.append(f"  {name:22s} {len(members):9d} {min(values):9.3f} {max(values):9.3f}"
                         f" {statistics.mean(values):7.3f} {min(depths):3d}-{max(depths):<3d}")
        lines.append("  latest registers:")
        for row in sorted(rows, key=lambda row: row[1])[-5:]:
            lines.append(f"    {row[1]:.3f} {row[0]} behind {row[2]} at ({row[4]:.0f}, {row[5]:.0f})")
        lines.append("  earliest registers:")
        for row in sorted(rows, key=lambda row: row[1])[:5]:
            lines.append(f"    {row[1]:.3f} {row[0]} behind {row[2]} at ({row[4]:.0f}, {row[5]:.0f})")
        gates = {}
        for row in branches["register-level gate"]:
            gates.setdefault(row[2], []).append(row)
        spans = sorted(((max(r[4] for r in members) - min(r[4] for r in members)
                         + max(r[5] for r in members) - min(r[5] for r in members), name, len(members))
                        for name, members in gates.items()), reverse=True)
        lines.append(f"  register-level gates: {len(gates)}, {sum(1 for span in spans if span[0] > 400)} with registers"
                     " more than 400 um apart (x + y)")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
