#!/usr/bin/env python3
"""Break one scan chain link in a netlist, for the shift simulation's bad-input run."""

import argparse
import re
import sys


def read_chain(path, index):
    names = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
            elif current == index:
                names.append(words[0])
    return names


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_input(text, name):
    start = text.find(" " + identifier(name) + "(")
    if start < 0:
        start = text.find(" " + identifier(name) + " (")
    if start < 0:
        sys.exit(f"scan_break: {name} is not in the netlist")
    end = text.index(";", start)
    match = re.search(r"\.SI\(\s*(\S+?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"scan_break: {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = read_chain(args.chains, args.chain)
    if len(names) < 3:
        sys.exit(f"scan_break: chain {args.chain} is too short")
    position = len(names) // 2
    text = open(args.netlist).read()

    # Feed the flop from its predecessor's scan input, which drops that
    # predecessor from the chain and shortens it by one.
    _, _, before = scan_input(text, names[position - 1])
    start, end, _ = scan_input(text, names[position])
    text = text[:start] + before + text[end:]
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"scan_break: chain {args.chain} now bypasses {names[position - 1]} "
          f"(flop {position} of {len(names)}), written to {args.out}")


if __name__ == "__main__":
    main()
