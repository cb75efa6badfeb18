"""Turn the synthesized patch module into a table of cells and connections for the ECO script.

Each line is one of
    cell NAME MASTER
    pin NAME PIN NET
where NET is an internal net of the patch or port:NAME[BIT] for a port of the module. Buffers from an
input port straight to an output port carry a register input that the patch leaves as it is, so they
are dropped, and the output stands for the same net as the input:
    same OUTPUT_PORT INPUT_PORT
"""
import re
import sys

BUFFER = re.compile(r"^sg13g2_buf_\d+$")

text = open(sys.argv[1]).read()
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)

module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit("patch_netlist: no module in " + sys.argv[1])
body = module.group(3)

ports = {}
for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
    for name in names.split(","):
        ports[name.strip()] = direction

if re.search(r"\bassign\b", body):
    sys.exit("patch_netlist: assign statements are not expected in the patch netlist")


def net_name(expression):
    expression = expression.strip()
    base = re.match(r"^\\?([\w$.]+)\s*(\[\d+\])?$", expression)
    if not base:
        sys.exit(f"patch_netlist: cannot read the connection '{expression}'")
    name, bit = base.group(1), base.group(2) or ""
    if name in ports:
        return f"port:{name}{bit}"
    return f"{name}{bit}"


cells = []
for master, name, connections in re.findall(r"\b(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S):
    pins = [(pin, net_name(net)) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)]
    cells.append((name.lstrip("\\"), master, pins))

if not cells:
    sys.exit("patch_netlist: the patch netlist holds no cells")

lines = []
for name, master, pins in cells:
    nets = dict(pins)
    if BUFFER.match(master) and nets.get("A", "").startswith("port:") and nets.get("X", "").startswith("port:"):
        lines.append(f"same {nets['X'][5:]} {nets['A'][5:]}")
        continue
    lines.append(f"cell {name} {master}")
    for pin, net in pins:
        lines.append(f"pin {name} {pin} {net}")

print("\n".join(lines))
