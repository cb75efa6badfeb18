# deliberate test bug: the tile's y_out wires made a thousand times more resistive in its parasitics,
# so that the x-tap exchange misses setup in flat timing
# usage: python3 tests/faults/slow_exchange.py TILE_SPEF [OUTPUT]
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source
lines = open(source).read().split("\n")

names = {}
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)
    elif line.startswith("*PORTS") or line.startswith("*D_NET"):
        break

slowed = 0
in_net = in_res = False
for number, line in enumerate(lines):
    words = line.split()
    if line.startswith("*D_NET"):
        in_net = names.get(words[1], words[1]).startswith("y_out[")
        slowed += in_net
    elif line.startswith("*RES"):
        in_res = in_net
    elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
        in_res = False
    elif in_res and len(words) == 4:
        words[3] = f"{float(words[3]) * 1000:g}"
        lines[number] = " ".join(words)

open(target, "w").write("\n".join(lines))
print(f"{slowed} y_out nets slowed in {target}")
