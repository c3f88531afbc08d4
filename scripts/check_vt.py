#!/usr/bin/env python3
# SLVT share of standard cells
import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 32.0
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"check_vt: {message}")
    print("slvt: FAIL, the count could not be made")
    sys.exit(1)


def read_classes(paths):
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            classes[name] = match.group(1) if match else ""
    if not classes:
        fail("no cell found in the LEF files")
    return classes


def read_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no complete COMPONENTS section")
    masters = re.findall(r"^\s*- \S+ (\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"check_vt: reading {args.layout}")
    classes = read_classes(args.lef)
    masters = read_masters(args.layout)

    # sort the instances by flavor
    flavors = collections.Counter()
    excluded = collections.Counter()
    macros = 0
    for master in masters:
        if master not in classes:
            fail(f"{master} is in no LEF file")
        kind = classes[master]
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        if kind in EXCLUDED_CLASSES:
            excluded[master] += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            fail(f"{master} carries no threshold suffix")
        flavors[FLAVORS[match.group(1)]] += 1

    cells = sum(flavors.values())
    if cells == 0:
        fail("no standard cells counted")
    share = 100.0 * flavors["SLVT"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    lines = [f"Threshold flavors in {args.layout}", "",
             f"{'flavor':<8}{'cells':>8}{'share':>9}"]
    for flavor in ("LVT", "RVT", "SLVT"):
        lines.append(f"{flavor:<8}{flavors[flavor]:>8}{100.0 * flavors[flavor] / cells:>8.1f}%")
    lines.append(f"{'total':<8}{cells:>8}")
    lines += ["", f"Excluded: {sum(excluded.values())} fill, decap and tap cells "
                  f"(LEF class CORE SPACER or CORE WELLTAP) and {macros} macros:"]
    for master, count in sorted(excluded.items()):
        lines.append(f"  {master:<28}{count:>7}")
    lines += ["", f"slvt: {verdict}, {share:.1f}% of {cells} standard cells are SLVT "
                  f"(limit {SLVT_LIMIT_PCT:.0f}%)"]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
