#!/usr/bin/env python3
# Output ports off a netlist copy
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
for port in arguments.port:
    # drop the port from the header and keep its nets as wires
    text, header = re.subn(rf"^\s*{re.escape(port)},\n", "", text, count=1, flags=re.M)
    text, declaration = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if header != 1 or declaration != 1:
        sys.exit(f"strip_ports: port {port} not found in {arguments.netlist}")
    print(f"strip_ports: {port} taken off {arguments.output}")
open(arguments.output, "w").write(text)
