# Deliberate test fault: a top DEF with win_tdata[5] moved to the north edge, which the floorplan check must reject.
# usage: sh tests/faults/pin_on_wrong_edge.sh PLACED_TOP_DEF [VARIABLE=value ...]
set -eu
placed=$1
shift
work=${FAULT_DIR:-build/faults}
mkdir -p $work

python3 - "$placed" $work/pin_on_wrong_edge.def <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
top = int(re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1))
pin = re.search(r"- win_tdata\\?\[5\\?\] .*?;", text, re.S)
moved = re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", rf"\1 ( \2 {top} ) S", pin.group(0))
open(sys.argv[2], "w").write(text[:pin.start()] + moved + text[pin.end():])
PYTHON

if python3 scripts/check_floorplan.py --level top --def $work/pin_on_wrong_edge.def \
    --config flow/rld_top/config.mk "$@" > $work/pin_on_wrong_edge.log; then
  echo "the floorplan check passed a pin on the wrong edge"
  exit 1
fi
grep "^FAIL pin sides" $work/pin_on_wrong_edge.log
