# Deliberate test fault: win_tdata[5] moved to the north edge in the top's placed DEF, which the floorplan
# check must reject.
# usage: sh tests/faults/pin_on_wrong_edge.sh PLACED_TOP_DEF
set -eu
python3 - "$1" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
top = int(re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1))
pin = re.search(r"- win_tdata\\?\[5\\?\] .*?;", text, re.S)
if pin is None:
    sys.exit(f"no pin win_tdata[5] in {path}")
moved = re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", rf"\1 ( \2 {top} ) S", pin.group(0))
if moved == pin.group(0):
    sys.exit(f"win_tdata[5] in {path} is not placed on the south edge")
open(path, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"win_tdata[5] moved to the north edge in {path}")
PYTHON
