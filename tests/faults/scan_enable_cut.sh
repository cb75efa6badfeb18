# Deliberate test fault: the first scan flop of a routed netlist, the tile's unless another is named, gets its
# scan enable tied low, so that it captures its functional input during shift and breaks its chain, which the
# scan check must report.
# usage: sh tests/faults/scan_enable_cut.sh [FINAL_NETLIST]
set -eu
netlist=${1:-build/rld_tile/results/ihp-sg13g2/rld_tile/base/6_final.v}

python3 - "$netlist" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
flop = re.search(r"sg13g2_sdfrbpq_\d+ (\S+)\s+\((.*?)\);", text, re.S)
cut = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", flop.group(0))
open(path, "w").write(text[:flop.start()] + cut + text[flop.end():])
print(f"scan enable of {flop.group(1)} tied low in {path}")
PYTHON
