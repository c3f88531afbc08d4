#!/usr/bin/env python3
# Latency table from bench logs
import argparse
import collections
import re
import sys

SPEC_D = 12
PERIOD_CYCLES = 64
SPEC_LATENCY = PERIOD_CYCLES + SPEC_D + 1

START = re.compile(r"^\[0\.0 ns\] (\w+): seed (\d+),")
EAST = re.compile(r"east latency D is (\d+) cpri_clk cycles")
AFTER = re.compile(r"latency after resets: (.*): (\d+) cpri_clk cycles$")
ONE_RESET = re.compile(r"^(core|cpri|mac|fab) at (\d+) ns$")
FIGURE = re.compile(r"^FIGURE latency_cpri_cycles (\d+)$")


def read_log(path):
    run = {"path": path, "test": None, "seed": None, "d": set(), "after": [], "figure": None, "last": ""}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.strip():
                run["last"] = line
            match = START.search(line)
            if match:
                run["test"], run["seed"] = match.group(1), int(match.group(2))
            match = EAST.search(line)
            if match:
                run["d"].add(int(match.group(1)))
            match = FIGURE.match(line)
            if match:
                run["figure"] = int(match.group(1))
            if "latency after resets" in line:
                match = AFTER.search(line)
                if not match:
                    sys.exit(f"{path}: cannot read: {line}")
                resets = []
                for item in match.group(1).split(", "):
                    one = ONE_RESET.match(item)
                    if not one:
                        sys.exit(f"{path}: cannot read reset '{item}' in: {line}")
                    resets.append((one.group(1), int(one.group(2))))
                run["after"].append((resets, int(match.group(2))))
    return run


def describe_resets(events):
    counts = collections.Counter()
    for resets, _ in events:
        kinds = {kind for kind, _ in resets}
        if len(resets) == 4 and len(kinds) == 4:
            counts["all four"] += 1
        else:
            for kind, _ in resets:
                counts[kind] += 1
    order = ["core", "cpri", "mac", "fab", "all four"]
    return ", ".join(f"{kind} {counts[kind]}" for kind in order if counts[kind])


def main():
    parser = argparse.ArgumentParser(description="Tabulate the east latency measured after each reset.")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    problems = []
    rows = []
    values = set()
    for path in args.logs:
        run = read_log(path)
        print(f"latency table: read {path}", file=sys.stderr)
        if run["test"] is None:
            problems.append(f"{path}: no start line")
            continue
        if run["last"] != "BENCH PASS":
            problems.append(f"{path}: run did not pass ({run['last']})")
        if not run["after"]:
            problems.append(f"{path}: no latency measured after a reset")
        if run["d"] != {SPEC_D}:
            problems.append(f"{path}: east latency D {sorted(run['d'])}, specification {SPEC_D}")
        measured = {latency for _, latency in run["after"]}
        if run["figure"] is not None:
            measured.add(run["figure"])
        values |= measured
        phases = sorted({phase for resets, _ in run["after"] for _, phase in resets})
        rows.append((run["test"], run["seed"], describe_resets(run["after"]), phases, sorted(measured),
                     len(run["after"])))

    rows.sort()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - run")
    print("     - seed")
    print("     - resets applied")
    print("     - reset phases (ns into the period)")
    print("     - latency (``cpri_clk`` cycles)")
    for test, seed, resets, phases, measured, count in rows:
        print(f"   * - ``{test}``")
        print(f"     - {seed}")
        print(f"     - {resets}")
        print(f"     - {', '.join(str(phase) for phase in phases)}")
        print(f"     - {', '.join(str(value) for value in measured)} after each of {count}")
    print()

    if values != {SPEC_LATENCY}:
        problems.append(f"latencies {sorted(values)}, specification {SPEC_LATENCY} (64 + D + 1)")
    for problem in problems:
        print(f"latency table: FAIL {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print(f"latency table: {len(rows)} runs, every latency {SPEC_LATENCY} cycles", file=sys.stderr)


if __name__ == "__main__":
    main()
