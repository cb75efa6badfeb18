import argparse
import re
import sys

import netlist


def read_saif(path):
    header = []
    duration = None
    scopes = {}
    stack = []
    in_net = False
    entry = re.compile(r"\((\S+)((?:\s*\((?:T0|T1|TX|TC|IG|TZ|TB)\s+\d+\))+)\)")
    for line in open(path):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        if text.startswith("(INSTANCE"):
            stack.append(text.split(None, 1)[1].replace("\\", ""))
            scopes.setdefault(tuple(stack), {})
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            match = entry.match(text)
            if not match:
                raise ValueError(f"{path}: unread line: {text}")
            values = dict((key, int(value)) for key, value in re.findall(r"\((\w+)\s+(\d+)\)", match.group(2)))
            scopes[tuple(stack)][match.group(1).replace("\\", "")] = values
        elif not stack:
            header.append(text)
    if duration is None:
        raise ValueError(f"{path}: no DURATION")
    return duration, scopes


def escape(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the simulation, dot-separated")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the kit's cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    duration, scopes = read_saif(arguments.saif)
    modules = netlist.read(arguments.netlist)
    directions = netlist.cell_directions(arguments.cells)
    scope = tuple(arguments.scope.split("."))

    lines = []
    counts = {"pins": 0, "missing": 0}
    missing = []

    def pin_entry(values):
        fields = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC") if key in values)
        return fields

    def emit(module, path, depth):
        nets = scopes.get(path)
        if nets is None:
            raise SystemExit(f"saif_pins: no activity for instance {'.'.join(path)} ({module.name})")
        # a constant bit has no activity entry: its pins stay unannotated and the timer takes them as static
        for instance in module.instances:
            if instance.cell in modules:
                lines.append("  " * depth + f"(INSTANCE {escape(instance.name)}")
                emit(modules[instance.cell], path + (instance.name,), depth + 1)
                lines.append("  " * depth + ")")
                continue
            pins = directions.get(instance.cell)
            if pins is None:
                raise SystemExit(f"saif_pins: no model for cell {instance.cell}")
            body = []
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    continue
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
                for name, bit in zip(names, bits):
                    if bit.startswith("'"):
                        continue
                    values = nets.get(bit)
                    if values is None:
                        counts["missing"] += 1
                        if len(missing) < 10:
                            missing.append(f"{'.'.join(path)}/{bit}")
                        continue
                    body.append(f"({escape(name)} {pin_entry(values)})")
                    counts["pins"] += 1
            if body:
                lines.append("  " * depth + f"(INSTANCE {escape(instance.name)}")
                lines.append("  " * depth + " (NET")
                lines.extend("  " * depth + "  " + item for item in body)
                lines.append("  " * depth + " )")
                lines.append("  " * depth + ")")

    emit(modules[arguments.top], scope, 1)

    with open(arguments.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        out.write(f"(INSTANCE {escape(arguments.top)}\n")
        out.write("\n".join(lines))
        out.write("\n)\n)\n")

    print(f"saif_pins: {counts['pins']} pins with activity, {counts['missing']} pins on nets without activity,"
          f" duration {duration / 1000.0:.1f} ns")
    for name in missing:
        print(f"saif_pins: no activity for net {name}")
    if counts["pins"] == 0 or counts["missing"] > 0.01 * counts["pins"]:
        print("saif_pins: too many pins without activity")
        sys.exit(1)


if __name__ == "__main__":
    main()
