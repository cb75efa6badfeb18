"""Deliberate test bug: the ABORTED flag's register in the synthesized top loses its APB reset, so that STATUS
and irq read unknown after reset, which the four-state check on the netlists must report.
usage: python3 tests/faults/xprop_unreset_netlist.py [TOP_SYNTH_NETLIST]"""

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/rld_top/synth/synth.v"
text = open(path).read()
flop = re.search(r"sg13g2_dfrbpq_\d+ \\u_regs\.aborted\S*\s+\((.*?)\);", text, re.S)
if flop is None:
    sys.exit(f"no ABORTED register in {path}")
cut = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", flop.group(0))
open(path, "w").write(text[:flop.start()] + cut + text[flop.end():])
print(f"reset of the ABORTED register taken off in {path}")
