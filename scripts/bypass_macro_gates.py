#!/usr/bin/env python3
# Macro clock gates out of a netlist copy
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--expect", type=int, required=True, help="number of macro gates that the design holds")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
gate = re.compile(r"^\s*ICG\w+\s+\\(\S*\.(?:u_macro_gate|u_write_gate|g_read_gate\.u_read_gate)\.u_icg)\s+\((.*?)\);\n",
                  re.M | re.S)


# tie each gated clock net to the clock net ahead of the gate
def bypass(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    if "GCLK" not in pins or "CLK" not in pins:
        sys.exit(f"bypass_macro_gates: cannot read the pins of {match.group(1)}")
    print(f"bypass_macro_gates: {match.group(1)} bypassed")
    return f"  assign {pins['GCLK']} = {pins['CLK']};\n"


text, count = gate.subn(bypass, text)
if count != arguments.expect:
    sys.exit(f"bypass_macro_gates: {count} macro gates found in {arguments.netlist}, expected {arguments.expect}")
open(arguments.output, "w").write(text)
print(f"bypass_macro_gates: {count} macro gates bypassed in {arguments.output}")
