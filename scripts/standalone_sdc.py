#!/usr/bin/env python3
"""Mode constraints with the clock arrivals of one corner written in."""

import argparse
import re
import sys

DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.*)$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
DRIVER = re.compile(r"^\s*set_driving_cell\b")
CORNER_NAMES = {"slow": "slow corner (SS)", "fast": "fast corner (FF)", "typical": "typical corner (TT)"}
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}


def fail(message):
    print(f"standalone_sdc: ERROR {message}")
    sys.exit(1)


def read_record(path):
    session = None
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "session":
                session = words[1:3]
            elif words[0] == "arrival":
                fields = dict(zip(words[2::2], words[3::2]))
                arrivals[words[1]] = {key: float(fields[key]) for key in ("mean", "early", "late")}
    if session is None:
        fail(f"{path} has no session line")
    if not arrivals:
        fail(f"{path} has no clock arrivals")
    return session, arrivals


# An input delay adds the reference register's arrival to the launch edge:
# its late arrival for setup, its early one for hold. An output delay is
# taken off the capture edge, so the arrival is subtracted, the early one
# for setup and the late one for hold.
def arrival_term(command, bound, clock):
    if command == "set_input_delay":
        return f"+ ${clock}_{'late' if bound == '-max' else 'early'}"
    return f"- ${clock}_{'early' if bound == '-max' else 'late'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", required=True, help="mode constraints that use at_mean_arrival")
    parser.add_argument("--record", required=True, help="timing record of the mode and corner")
    parser.add_argument("--output", required=True)
    parser.add_argument("--no-driver", action="store_true", help="leave out set_driving_cell, for timing views")
    args = parser.parse_args()

    (mode, corner), arrivals = read_record(args.record)
    print(f"standalone_sdc: {args.constraints} at the {corner} corner, {len(arrivals)} clock arrivals from {args.record}")
    with open(args.constraints) as stream:
        lines = stream.read().splitlines()

    references = {}
    used = set()
    output = []
    for number, line in enumerate(lines, 1):
        where = f"{args.constraints}:{number}"
        if number == 1:
            title = f"# roe_analyzer {MODE_NAMES.get(mode, mode)}, {CORNER_NAMES.get(corner, corner)}"
            if args.no_driver:
                title += ", without port drivers"
            output.append(title)
            output.append(f"# Written by scripts/standalone_sdc.py from {args.constraints} and the")
            output.append("# clock arrivals of the routed layout. Regenerate it; do not edit it.")
            continue
        if HELPER.match(line):
            output.append("# Mean register arrival of each clock tree at this corner (ps). Port")
            output.append("# delays count from the register nearest the mean: its early arrival for")
            output.append("# input hold and output setup, its late arrival for the other two. At")
            output.append("# outputs this leaves out the common-path credit that a reference pin")
            output.append("# gets, so output slack reads a little lower than at sign-off.")
            for clock in sorted(arrivals):
                output.append(f"# {clock} mean {arrivals[clock]['mean']:.3f}")
                for side in ("early", "late"):
                    output.append(f"set {clock}_{side} {arrivals[clock][side]:.3f}")
            continue
        match = REFERENCE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                fail(f"{where}: {clock} has no arrival in {args.record}")
            references[variable] = clock
            continue
        match = DELAY.match(line)
        if match:
            indent, command, variable, bound, value, rest = match.groups()
            if variable not in references:
                fail(f"{where}: ${variable} is not an at_mean_arrival reference")
            clock = references[variable]
            used.add(clock)
            term = arrival_term(command, bound, clock)
            output.append(f"{indent}{command} -clock {clock} {bound} [expr {{{value} {term}}}] {rest}")
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or re.search(r"\bsource\b", line):
            fail(f"{where}: cannot write out: {line.strip()}")
        if any(f"${variable}" in line for variable in references):
            fail(f"{where}: a reference is used outside a port delay: {line.strip()}")
        if args.no_driver and DRIVER.match(line):
            continue
        output.append(line)

    for clock in sorted(set(references.values()) - used):
        fail(f"{clock} is referenced but no port delay counts from it")
    with open(args.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"standalone_sdc: wrote {args.output}, port delays on {', '.join(sorted(used))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
