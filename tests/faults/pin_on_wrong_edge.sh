# Deliberate test fault: one pin of a level's placed DEF moved from the south edge to the north edge, which the
# floorplan check must reject.
# usage: sh tests/faults/pin_on_wrong_edge.sh PLACED_DEF [PIN]   (PIN: win_tdata[5] unless named)
set -eu
python3 - "$1" "${2:-win_tdata[5]}" <<'PYTHON'
import re
import sys

path, name = sys.argv[1], sys.argv[2]
text = open(path).read()
top = int(re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1))
pattern = re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
pin = re.search(r"- " + pattern + r" .*?;", text, re.S)
if pin is None:
    sys.exit(f"no pin {name} in {path}")
moved = re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", rf"\1 ( \2 {top} ) S", pin.group(0))
if moved == pin.group(0):
    sys.exit(f"{name} in {path} is not placed on the south edge")
open(path, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"{name} moved to the north edge in {path}")
PYTHON
