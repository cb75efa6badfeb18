import argparse
import os
import re
import sys

import netlist

# cells that pass a chain on without holding a bit: buffers, delay cells, inverters and lockup latches
PASS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*|inv|dllrq|dlhq|dlhrq)_\d+$")
INVERTING = re.compile(r"sg13g2_inv_\d+$")


class Chains:
    def __init__(self, modules, top, segments):
        self.copies = []
        self.module = modules[top]
        self.segments = segments
        self.alias = {}
        for left, right in self.module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.sinks = {}
        for instance in self.module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.sinks.setdefault(self.find(bit), []).append((instance, name))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def outputs(self, net):
        names = []
        for port in self.module.ports:
            if self.module.directions.get(port) == "output":
                names += [bit for bit in self.module.bits(port) if self.find(bit) == self.find(net)]
        return names

    # the next scan input or scan output port behind NET, through pass cells
    def next_stop(self, net):
        stops = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            net = self.find(net)
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs(net):
                if port.startswith("scan_out["):
                    stops.append(("port", port, parity))
            for instance, pin in self.sinks.get(net, []):
                if instance.cell in self.segments and pin.startswith("scan_in["):
                    stops.append(("segment", (instance, int(pin[8:-1])), parity))
                elif pin == "SCD":
                    stops.append(("flop", instance, parity))
                elif PASS.match(instance.cell) and pin in ("A", "D"):
                    output = instance.pins.get("X") or instance.pins.get("Y") or instance.pins.get("Q")
                    if output:
                        frontier.append((output[0], parity ^ bool(INVERTING.match(instance.cell))))
        return stops

    def trace(self, index):
        length = 0
        parity = 0
        parts = []
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {stop if kind == 'port' else getattr(stop, 'name', stop)}"
                                  for kind, stop, _ in stops) or "nothing"
                raise ValueError(f"chain {index}: after {length} flops the chain reaches {where}")
            kind, stop, step = stops[0]
            parity ^= step
            if kind == "port":
                if stop != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends on {stop}")
                return length, parity, parts
            if kind == "segment":
                instance, chain = stop
                segment_length, segment_parity = self.segments[instance.cell][chain]
                length += segment_length
                parity ^= segment_parity
                parts.append(f"{instance.name} chain {chain}")
                net = instance.pins[f"scan_out"][len(instance.pins["scan_out"]) - 1 - chain]
                continue
            if stop.name in visited:
                raise ValueError(f"chain {index} loops at {stop.name}")
            visited.add(stop.name)
            if stop.name.endswith("_clone"):
                self.copies.append((index, stop.name))
            length += 1
            if "Q" in stop.pins:
                net = stop.pins["Q"][0]
            elif "Q_N" in stop.pins:
                net = stop.pins["Q_N"][0]
                parity ^= 1
            else:
                raise ValueError(f"chain {index}: flop {stop.name} has no output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="a hardened block inside the top")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist:
        if not os.path.exists(path):
            print(f"scan: {path} missing")
            sys.exit(1)
    modules = netlist.read(arguments.netlist)
    segments = {}
    try:
        for block in arguments.block:
            count = len(modules[block].bits("scan_in"))
            tracer = Chains(modules, block, {})
            segments[block] = {}
            for index in range(count):
                length, parity, _ = tracer.trace(index)
                segments[block][index] = (length, parity)
                print(f"scan: {block} chain {index}: {length} flops{', inverted' if parity else ''}")

        tracer = Chains(modules, arguments.top, segments)
        ports = len(modules[arguments.top].bits("scan_in"))
        if ports != arguments.chains:
            raise ValueError(f"{arguments.top} has {ports} scan inputs, expected {arguments.chains}")
        rows = []
        for index in range(arguments.chains):
            length, parity, parts = tracer.trace(index)
            through = f" through {', '.join(parts)}" if parts else ""
            print(f"scan: {arguments.top} chain {index}: {length} flops{', inverted' if parity else ''}{through}")
            if length == 0:
                raise ValueError(f"chain {index} holds no flop")
            rows.append(f"{length} {parity}")
    except (ValueError, KeyError) as problem:
        print(f"scan: {arguments.top}: {problem}")
        sys.exit(1)

    flops = sum(1 for instance in modules[arguments.top].instances if "SCD" in instance.pins)
    print(f"scan: {arguments.top}: {flops} scan flops of its own in the netlist")
    # copies of registers that layout made from placed timing, each in the chain that holds it
    copies = [name for name in (instance.name for instance in modules[arguments.top].instances
                                if "SCD" in instance.pins) if name.endswith("_clone")]
    chained = dict((name, index) for index, name in tracer.copies)
    if copies:
        listed = ", ".join(f"{name} (chain {chained[name]})" if name in chained else f"{name} (in no chain)"
                           for name in sorted(copies))
        print(f"scan: {arguments.top}: {len(copies)} register copies: {listed}")
    else:
        print(f"scan: {arguments.top}: no register copies")
    unchained = [name for name in copies if name not in chained]
    if unchained:
        print(f"scan: {arguments.top}: {len(unchained)} register copies in no chain")
        sys.exit(1)
    with open(arguments.out, "w") as out:
        out.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
