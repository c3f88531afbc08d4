#!/usr/bin/env python3
"""Checks of the hand-off views."""

import argparse
import os
import re
import sys

TOLERANCE_PS = 0.5
FILE_COMMANDS = {"source", "read_sdc", "read_verilog", "read_liberty", "read_lef", "read_def", "read_spef",
                 "read_db", "open", "exec", "load", "package", "glob", "file", "cd", "pwd", "include"}
COMMAND = re.compile(r"(?:^|[\[;{])\s*([A-Za-z_][\w:]*)")
PATH = re.compile(r"(?:^|[\s{\"\[])(?:/|~/|\.\.?/)[\w./-]*|\.(?:tcl|sdc|lib|v|spef|lef|def)\b|\benv\(")


def read_record(path):
    record = {"session": None, "arrival": {}, "tree": {}, "port": {}, "worst": {}, "clock_port": {}, "crossing": {}}
    if not os.path.exists(path):
        return record
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "session":
                record["session"] = words[1:]
            elif kind == "arrival":
                record["arrival"][words[1]] = dict(zip(words[2::2], words[3::2]))
            elif kind == "tree":
                record["tree"][words[1]] = dict(zip(words[2::2], words[3::2]))
            elif kind == "clock_port":
                record["clock_port"][words[1]] = float(words[3])
            elif kind == "port":
                fields = dict(zip(words[3::2], words[4::2]))
                record["port"][(words[1], words[2])] = fields
            elif kind == "crossing":
                record["crossing"][(words[1], words[2])] = dict(zip(words[3::2], words[4::2]))
            elif kind == "worst":
                record["worst"][words[1]] = {"slack": words[2], "from": words[4], "to": words[6]}
            else:
                raise ValueError(f"{path}: unknown line: {line.strip()}")
    return record


def number(text):
    return None if text == "none" else float(text)


# An SDC stands alone when no command in it reads, sources or names a file.
def standalone(args):
    paths = []
    for name in args.paths:
        if os.path.isdir(name):
            for folder, _, files in os.walk(name):
                paths.extend(os.path.join(folder, file) for file in sorted(files) if file.endswith(".sdc"))
        else:
            paths.append(name)
    if not paths:
        print(f"views_check: FAIL, no SDC found in {' '.join(args.paths)}")
        return 1
    failures = 0
    for path in sorted(paths):
        faults = []
        with open(path) as stream:
            for index, line in enumerate(stream, 1):
                if line.lstrip().startswith("#"):
                    continue
                commands = set(COMMAND.findall(line)) & FILE_COMMANDS
                if commands:
                    faults.append(f"line {index}: {', '.join(sorted(commands))}: {line.strip()}")
                elif PATH.search(line):
                    faults.append(f"line {index}: names a file: {line.strip()}")
        if faults:
            failures += 1
            print(f"views_check: {path}: FAIL")
            for fault in faults:
                print(f"views_check:   {fault}")
        else:
            print(f"views_check: {path}: stands alone")
    print(f"views_check: {len(paths) - failures} of {len(paths)} SDC files stand alone")
    return 1 if failures else 0


# A written SDC must time the block as the constraints that it came from: the
# same trees, the same slack at every input group and overall, and at outputs
# never more slack, since it gives up the common-path credit there.
def compare(args):
    reference = read_record(args.reference)
    candidate = read_record(args.candidate)
    name = os.path.basename(args.candidate)
    faults = []
    for label, record, path in (("reference", reference, args.reference), ("candidate", candidate, args.candidate)):
        if record["session"] is None or not record["tree"] or not record["port"] or len(record["worst"]) != 2:
            faults.append(f"the {label} record {path} is missing or incomplete")
    if faults:
        for fault in faults:
            print(f"views_check: {name}: {fault}")
        print(f"views_check: {name}: FAIL")
        return 1

    for tree, fields in sorted(reference["tree"].items()):
        other = candidate["tree"].get(tree)
        if other is None:
            faults.append(f"{tree} tree is missing")
            continue
        for key in ("registers", "mean", "insertion"):
            if abs(float(fields[key]) - float(other[key])) > 0.05:
                faults.append(f"{tree} tree {key} {other[key]} against {fields[key]}")

    print(f"views_check: {name} against {os.path.basename(args.reference)}")
    print(f"views_check: {'group':<16} {'check':<6} {'reference':>10} {'candidate':>10} {'change':>8}")
    def compare(label, fields, other, moved):
        for check in ("setup", "hold"):
            before, after = number(fields[check]), number(other[check])
            if before is None or after is None:
                if before != after:
                    faults.append(f"{label} {check}: {other[check]} against {fields[check]}")
                continue
            change = after - before
            print(f"views_check: {label:<16} {check:<6} {before:10.3f} {after:10.3f} {change:+8.3f}")
            fault = moved(check, change)
            if fault:
                faults.append(f"{label} {check} {fault}")

    # Inputs must time as before. Outputs may only lose slack, since a
    # written-in arrival has no common-path credit.
    def port_moved(direction):
        def moved(check, change):
            if direction == "input" and abs(change) > TOLERANCE_PS:
                return f"moved by {change:+.3f} ps"
            if direction == "output" and change > TOLERANCE_PS:
                return f"gained {change:+.3f} ps"
            return None
        return moved

    def crossing_moved(check, change):
        return f"moved by {change:+.3f} ps" if abs(change) > TOLERANCE_PS else None

    for (group, direction), fields in sorted(reference["port"].items()):
        other = candidate["port"].get((group, direction))
        if other is None:
            faults.append(f"{group} {direction}s are missing")
            continue
        compare(f"{group} {direction}", fields, other, port_moved(direction))

    for (launch, capture), fields in sorted(reference["crossing"].items()):
        other = candidate["crossing"].get((launch, capture))
        if other is None:
            faults.append(f"{launch} to {capture} paths are missing")
            continue
        compare(f"{launch} to {capture}", fields, other, crossing_moved)

    for check in ("setup", "hold"):
        before = float(reference["worst"][check]["slack"])
        after = float(candidate["worst"][check]["slack"])
        change = after - before
        print(f"views_check: {'worst':<16} {check:<6} {before:10.3f} {after:10.3f} {change:+8.3f}")
        ends = (reference["worst"][check]["from"], reference["worst"][check]["to"])
        internal = all("/" in end for end in ends)
        if change > TOLERANCE_PS or (internal and abs(change) > TOLERANCE_PS):
            faults.append(f"worst {check} moved by {change:+.3f} ps")

    for fault in faults:
        print(f"views_check: {name}: {fault}")
    print(f"views_check: {name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


# Hold at the input ports with the sign-off driver, without it, and in the
# session that wrote the timing view.
def drivers(args):
    print("views_check: input hold (ps) with the sign-off port driver, without it, and in the timing view's session")
    print(f"views_check: {'scene':<14} {'ports':<6} {'driven':>8} {'undriven':>9} {'view':>8}")
    missing = 0
    for scene in args.scenes:
        records = [read_record(os.path.join(args.folder, f"{scene}.{kind}.txt")) for kind in ("driven", "undriven", "model")]
        if not all(record["port"] for record in records):
            print(f"views_check: {scene}: records missing")
            missing += 1
            continue
        for (group, direction), fields in sorted(records[0]["port"].items()):
            if direction != "input" or fields["hold"] == "none":
                continue
            values = [record["port"].get((group, direction), {}).get("hold", "none") for record in records]
            if "none" in values:
                print(f"views_check: {scene}: {group} inputs have no hold path in every session")
                missing += 1
                continue
            print(f"views_check: {scene:<14} {group:<6} " + " ".join(f"{float(value):8.1f}" for value in values))
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("standalone", help="no SDC reads or sources another file")
    command.add_argument("paths", nargs="+", help="SDC files or folders")
    command = commands.add_parser("compare", help="a written SDC times the block as its constraints do")
    command.add_argument("--reference", required=True)
    command.add_argument("--candidate", required=True)
    command = commands.add_parser("drivers", help="input hold with and without the port driver")
    command.add_argument("--folder", required=True)
    command.add_argument("scenes", nargs="+")
    args = parser.parse_args()
    return {"standalone": standalone, "compare": compare, "drivers": drivers}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
