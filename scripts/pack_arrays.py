#!/usr/bin/env python3
# Reference arrays declared as the RTL declares them
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="folder of the reference RTL, rewritten in place")
parser.add_argument("--rtl", required=True, help="folder of the current RTL")
parser.add_argument("--expect", type=int, required=True, help="number of declarations to rewrite")
arguments = parser.parse_args()

UNPACKED = re.compile(r"^(\s*)logic\s*\[([^\]]+)\]\s*(\w+)((?:\s*\[[^\]]+\])+)\s*;", re.M)
PACKED = re.compile(r"^\s*logic\s*((?:\[[^\]]+\]\s*)+)(\w+)\s*;", re.M)


# packed declarations of the current RTL, by file and name
def packed_names(path):
    found = {}
    for match in PACKED.finditer(path.read_text()):
        dimensions = re.findall(r"\[([^\]]+)\]", match.group(1))
        if len(dimensions) > 1:
            found[match.group(2)] = dimensions
    return found


rewritten = 0
for reference in sorted(pathlib.Path(arguments.reference).glob("*.sv")):
    current = pathlib.Path(arguments.rtl) / reference.name
    if not current.exists():
        continue
    packed = packed_names(current)
    text = reference.read_text()

    # take the element and the ranges of an unpacked array that the RTL packs
    def rewrite(match):
        global rewritten
        indent, element, name, ranges = match.groups()
        if name not in packed:
            return match.group(0)
        sizes = re.findall(r"\[\s*([^\]]+?)\s*\]", ranges)
        element_text = re.sub(r"\s", "", element)
        if re.sub(r"\s", "", packed[name][-1]) != element_text or len(packed[name]) != len(sizes) + 1:
            sys.exit(f"pack_arrays: FAIL, {reference.name}: {name} is [{element}] x {sizes} here "
                     f"and [{']['.join(packed[name])}] in the RTL")
        declaration = f"{indent}logic {''.join(f'[{d}]' for d in packed[name])} {name};"
        rewritten += 1
        print(f"pack_arrays: {reference.name}: {name} packed as {declaration.strip()}")
        return declaration

    text = UNPACKED.sub(rewrite, text)
    reference.write_text(text)

if rewritten != arguments.expect:
    sys.exit(f"pack_arrays: FAIL, {rewritten} declarations rewritten, expected {arguments.expect}")
print(f"pack_arrays: {rewritten} declarations rewritten in {arguments.reference}")
