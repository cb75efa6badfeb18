"""List the nets whose wiring differs between the start's final DEF and the ECO'd one."""
import argparse
import re
import sys


def read_nets(path, section):
    """Net name -> (use, connections, wiring) for one section of a DEF."""
    nets = {}
    text = open(path).read()
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        sys.exit(f"rerouted_nets: no {section} section in {path}")
    for block in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
        block = block.strip()
        if not block.endswith(";"):
            sys.exit(f"rerouted_nets: cannot read a net of {path}: {block[:80]}")
        name = block.split(None, 1)[0]
        head, _, rest = block.partition("+")
        use = re.search(r"\+\s*USE\s+(\w+)", block)
        wiring = " ".join(re.findall(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b.*?(?=\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b|;\s*$)", block, re.S))
        nets[name] = (use.group(1) if use else "SIGNAL", " ".join(head.split()[1:]), " ".join(wiring.split()))
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []
for section in ("SPECIALNETS", "NETS"):
    start = read_nets(args.start, section)
    eco = read_nets(args.eco, section)
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    rewired = sorted(name for name in set(start) & set(eco) if start[name][2] != eco[name][2])
    clocks = [name for name in rewired if eco[name][0] == "CLOCK"]
    lines.append(f"{section}: {len(start)} in the start, {len(eco)} after the ECO")
    lines.append(f"{section}: {len(added)} added, {len(removed)} removed, {len(rewired)} routed again, "
                 f"{len(clocks)} of them clock nets")
    for name in added:
        lines.append(f"added {section} {name}")
    for name in removed:
        lines.append(f"removed {section} {name}")
    for name in rewired:
        pins = "pins changed" if start[name][1] != eco[name][1] else "pins unchanged"
        lines.append(f"routed again {section} {name} {eco[name][0].lower()} {pins}")

open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if line.startswith(("NETS", "SPECIALNETS"))))
