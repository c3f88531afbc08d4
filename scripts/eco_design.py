#!/usr/bin/env python3
# Design description of the ECO sources
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True, help="folder that holds the patched copies of rtl/ and tb/")
parser.add_argument("--patched", nargs="+", default=["rtl", "tb"], choices=["rtl", "tb"],
                    help="folders taken from the patched copy; the others stay as released")
parser.add_argument("--base", default=".",
                    help="folder that holds the released rtl/ and tb/ of the other folders")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


# point a path of rtl/ or tb/ at its patched or its released copy
def patched(path):
    if path.split("/")[0] not in ("rtl", "tb"):
        return path
    folder = arguments.source if path.split("/")[0] in arguments.patched else arguments.base
    copy = pathlib.Path(folder) / path
    if not copy.is_file():
        raise SystemExit(f"eco_design: FAIL, {copy} is missing")
    return str(copy) if folder != "." else path


design = json.loads(pathlib.Path(arguments.design).read_text())
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
others = [folder for folder in ("rtl", "tb") if folder not in arguments.patched]
print(f"eco_design: {arguments.output} takes {' and '.join(arguments.patched)} from {arguments.source}"
      + (f", {' and '.join(others)} from {arguments.base}" if others else ""))
