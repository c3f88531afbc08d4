#!/usr/bin/env python3
# Design file lists
import json
import pathlib
import sys

design = json.loads((pathlib.Path(__file__).resolve().parent.parent / "design.json").read_text())
if sys.argv[1] == "rtl":
    print(" ".join(design["files"]))
elif sys.argv[1] == "bench":
    print(" ".join(design["bench"]["files"]))
elif sys.argv[1] == "plusargs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    sys.exit(f"unknown list {sys.argv[1]}")
