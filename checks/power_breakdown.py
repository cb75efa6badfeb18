"""Breaks the full-load power of the flat design down by level and by kind of cell.

Reads the table of instance power that checks/idle_power.tcl writes for the busy window (instance,
cell, whether an output lies in the clock network, internal, switching, leakage and total power in
watts) and writes a table in mW: for the tiles together and for the top's own cells, the clock
network's buffers and inverters, its clock gates, the registers (their clock pins included), hold
delay cells, the other buffers and inverters, the rest of the logic and the SRAMs, with leakage apart.
Any row that it cannot read ends it with an error.
"""

import argparse
import re
import sys

KINDS = ["clock buffers", "clock gates", "registers", "hold cells", "buffers and inverters", "logic", "SRAMs",
         "ties, fill and diodes"]


def kind(instance, cell, clock):
    name = instance.replace("\\", "").split("/")[-1]
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock gates"
    if clock:
        return "clock buffers"
    if re.match(r"sg13g2_(sdf|df|dl[lh]|sdl)", cell) and not cell.startswith("sg13g2_dlygate"):
        return "registers"
    if cell.startswith("sg13g2_dlygate") or name.startswith("hold"):
        return "hold cells"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return "buffers and inverters"
    if re.match(r"sg13g2_(fill|decap|antenna|tie|tap)", cell):
        return "ties, fill and diodes"
    if cell.startswith("sg13g2_"):
        return "logic"
    raise ValueError(f"cell {cell} of {instance} is of no known kind")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="instance power table of the busy window")
    parser.add_argument("--out", required=True, help="breakdown to write")
    parser.add_argument("--block", default="rld_tile", help="cell of the hardened blocks, counted by what they hold")
    arguments = parser.parse_args()

    sums = {}
    counts = {}
    try:
        lines = open(arguments.table).read().splitlines()
    except OSError as error:
        sys.exit(f"power breakdown: {error}")
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "clock_network"]:
        sys.exit(f"power breakdown: {arguments.table} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"power breakdown: line {number} of {arguments.table} not read: {line!r}")
        instance, cell, clock = fields[:3]
        if cell == arguments.block:
            continue
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[3:])
            which = kind(instance, cell, clock == "1")
        except ValueError as error:
            sys.exit(f"power breakdown: line {number} of {arguments.table}: {error}")
        level = "tiles" if re.match(r"g_lane\[\d+\]\.u_tile/", instance.replace("\\", "")) else "top"
        key = (level, which)
        old = sums.get(key, [0.0, 0.0, 0.0, 0.0])
        sums[key] = [a + b for a, b in zip(old, (internal, switching, leakage, total))]
        counts[key] = counts.get(key, 0) + 1
    if not sums:
        sys.exit(f"power breakdown: no instance in {arguments.table}")

    rows = [f"{'level':6s} {'cells':24s} {'count':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>9s}"]
    for level in ("tiles", "top"):
        for which in KINDS:
            if (level, which) in sums:
                values = sums[(level, which)]
                rows.append(f"{level:6s} {which:24s} {counts[(level, which)]:7d} {values[0]:9.3f} {values[1]:9.3f}"
                            f" {values[2]:8.3f} {values[3]:9.3f}")
        level_total = [sum(sums[key][k] for key in sums if key[0] == level) for k in range(4)]
        cells = [sum(sums[key][k] for key in sums if key[0] == level and key[1] != "SRAMs") for k in range(4)]
        rows.append(f"{level:6s} {'all cells':24s} {'':7s} {cells[0]:9.3f} {cells[1]:9.3f} {cells[2]:8.3f} {cells[3]:9.3f}")
        rows.append(f"{level:6s} {'all':24s} {'':7s} {level_total[0]:9.3f} {level_total[1]:9.3f}"
                    f" {level_total[2]:8.3f} {level_total[3]:9.3f}")
    cells = sum(values[3] for key, values in sums.items() if key[1] != "SRAMs")
    rows.append(f"{'both':6s} {'all cells':24s} {'':7s} {'':9s} {'':9s} {'':8s} {cells:9.3f}")
    with open(arguments.out, "w") as out:
        out.write("Full-load power by level and kind of cell, mW (busy window, slow corner)\n")
        out.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
