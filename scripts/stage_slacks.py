#!/usr/bin/env python3
"""Print a level's slack at each layout stage, from the flow's logs and the ECO stage's report.

Usage: stage_slacks.py LEVEL_BUILD_FOLDER LEVEL
"""
import json
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
level = sys.argv[2]
logs = folder / "logs" / "ihp-sg13g2" / level / "base"


def metric(step, key):
    data = json.loads((logs / f"{step}.json").read_text())
    values = [value for name, value in data.items() if name.endswith(key)]
    if not values:
        raise SystemExit(f"no {key} in {step}.json")
    return values[-1]


def line(path, pattern):
    for text in reversed(path.read_text().splitlines()):
        match = re.search(pattern, text)
        if match:
            return match
    raise SystemExit(f"no line like '{pattern}' in {path}")


rows = [("placement (estimated)", metric("3_5_place_dp", "timing__setup__ws"), metric("3_5_place_dp", "timing__hold__ws"))]
cts = line(logs / "4_1_cts.log", r"cts: setup WNS (\S+) ns, hold WNS (\S+) ns after repair")
rows.append(("clock tree, after repair (estimated)", float(cts.group(1)), float(cts.group(2))))
rows.append(("global route (estimated)", metric("5_1_grt", "timing__setup__ws"), metric("5_1_grt", "timing__hold__ws")))
eco = (folder / "reports" / "eco.txt").read_text()
routed = re.search(r"routed: setup WNS (\S+) ns, hold WNS (\S+) ns, (\d+) limit", eco)
rows.append(("routed, extracted", float(routed.group(1)), float(routed.group(2))))
after = re.search(r"after repair: setup WNS (\S+) ns, hold WNS (\S+) ns", eco)
if after:
    rows.append(("after the ECO stage, extracted", float(after.group(1)), float(after.group(2))))
for name, setup, hold in rows:
    print(f"{name:40} setup {setup:+.3f} ns  hold {hold:+.3f} ns")
print(f"limit violations before the ECO stage: {routed.group(3)}")
for text in eco.splitlines()[1:]:
    print(f"eco: {text}")


# cells that the ECO stage added, removed or resized, filler cells aside
def components(def_file):
    cells = {}
    in_components = False
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            name, master = line.split()[1:3]
            if not master.startswith("sg13g2_fill_"):
                cells[name] = master
    return cells


results = folder / "results" / "ihp-sg13g2" / level / "base"
if (results / "6_1_fill.def").exists():
    routed = components(results / "5_route.def")
    repaired = components(results / "6_1_fill.def")
    added = [name for name in repaired if name not in routed]
    removed = [name for name in routed if name not in repaired]
    resized = [name for name in repaired if name in routed and repaired[name] != routed[name]]
    print(f"ECO stage: {len(added)} cells added ({sum(1 for name in added if 'buf' in repaired[name] or 'dly' in repaired[name])} "
          f"buffers and delay cells), {len(removed)} removed, {len(resized)} resized, of {len(routed)}")
