#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports turned into wires.

Usage: drop_ports.py NETLIST PORT... > COPY
"""
import re
import sys

netlist = open(sys.argv[1]).read()
ports = sys.argv[2:]

header_end = netlist.index(");", netlist.index("module "))
header = netlist[:header_end]
for port in ports:
    header, count = re.subn(rf"\s*\b{re.escape(port)}\s*,|,\s*\b{re.escape(port)}\b(?=\s*$)", "", header)
    if not count:
        sys.exit(f"drop_ports.py: {port} is not a port of the module")
body = netlist[header_end:]
for port in ports:
    body = re.sub(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, flags=re.M)
sys.stdout.write(header + body)
