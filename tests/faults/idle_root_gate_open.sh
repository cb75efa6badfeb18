# Deliberate test fault: the root clock gate of the top is held open in its netlists, so that the tiles,
# the SRAM clocks and the datapath keep toggling between bricks, which the idle power check must reject.
# usage: sh tests/faults/idle_root_gate_open.sh [TOP_NETLIST ...]
set -eu
if [ $# -eq 0 ]; then
  set -- build/rld_top/synth/synth.v
  if [ -f build/rld_top/results/ihp-sg13g2/rld_top/base/6_final.v ]; then
    set -- "$@" build/rld_top/results/ihp-sg13g2/rld_top/base/6_final.v
  fi
fi

for netlist in "$@"; do
  python3 - "$netlist" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
gate = re.search(r"sg13g2_slgcp_1 \\u_root_gate\.u_cell\s+\((.*?)\);", text, re.S)
if gate is None:
    sys.exit(f"no root clock gate in {path}")
opened = re.sub(r"\.GATE\([^)]*\)", ".GATE(1'b1)", gate.group(0))
open(path, "w").write(text[:gate.start()] + opened + text[gate.end():])
print(f"root clock gate held open in {path}")
PYTHON
done
