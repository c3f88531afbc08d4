#!/usr/bin/env bash
# Floorplan check on damaged layouts
set -euo pipefail
cd "$(dirname "$0")/.."

good=build/flow/place.def
mkdir -p build/ci

# damage the placed layout in two ways
python3 - "$good" build/ci/bad_orientation.def build/ci/bad_channel.def <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()

# turn the first payload bank to face west, against the plan
damaged, count = re.subn(r"(fakeram7_256x256 \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)
if count != 1:
    sys.exit("floorplan_bad_input: no payload bank found to damage")
open(sys.argv[2], "w").write(damaged)

# add a standard-cell row in the gap above the first egress regfile
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
match = re.search(r"u_egress_fifo\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeregfile_64x64 \+ \w+ \( (\d+) (\d+) \)", text)
site = re.search(r"^ROW \S+ (\S+) ", text, re.M).group(1)
if not match:
    sys.exit("floorplan_bad_input: no egress regfile found to damage")
x, y = int(match.group(1)), int(match.group(2)) + 28 * units
row = f"ROW ROW_DAMAGE {site} {x} {y} N DO 10 BY 1 STEP {int(0.054 * units)} 0 ;\n"
damaged = re.sub(r"^(ROW )", row + r"\1", text, count=1, flags=re.M)
open(sys.argv[3], "w").write(damaged)
PYTHON

# each damaged layout must fail on its own item
status=0
for case in "orientation:macros payload store: FAIL" "channel:channels: FAIL"; do
  name=${case%%:*}
  expected=${case#*:}
  echo "floorplan_bad_input: checking build/ci/bad_$name.def, which must fail"
  if python3 scripts/check_floorplan.py --def "build/ci/bad_$name.def" --netlist build/flow/synth.v \
      --config flow/config.mk --platform "$FLOW_HOME/platforms/asap7" >"build/ci/bad_$name.log" 2>&1; then
    echo "floorplan_bad_input: FAIL, the $name damage passed"
    status=1
  elif ! grep -q "$expected" "build/ci/bad_$name.log"; then
    echo "floorplan_bad_input: FAIL, the $name damage was not reported"
    status=1
  else
    echo "floorplan_bad_input: PASS, the $name damage was reported"
  fi
done
exit "$status"
