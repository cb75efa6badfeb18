"""Print the ID register's value of a patched rld_apb_regs as a Verilog constant."""
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"DESIGN_ID\s*=\s*\{16'h([0-9A-Fa-f]{4}),\s*8'h([0-9A-Fa-f]{2}),\s*8'h([0-9A-Fa-f]{2})\}", text)
if not match:
    sys.exit(f"design_id: no DESIGN_ID of the form {{16'hCODE, 8'hMAJOR, 8'hMINOR}} in {sys.argv[1]}")
print("32'h" + "".join(match.groups()).upper())
