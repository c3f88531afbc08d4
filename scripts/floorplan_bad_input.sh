#!/usr/bin/env bash
# Floorplan check on a damaged layout
set -euo pipefail
cd "$(dirname "$0")/.."

good=build/flow/place.def
bad=build/ci/bad_floorplan.def
mkdir -p build/ci

# turn the first payload bank to face west, against the plan
python3 - "$good" "$bad" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
damaged, count = re.subn(r"(fakeram7_256x256 \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)
if count != 1:
    sys.exit("floorplan_bad_input: no payload bank found to damage")
open(sys.argv[2], "w").write(damaged)
PYTHON

echo "floorplan_bad_input: checking $bad, which must fail"
if python3 scripts/check_floorplan.py --def "$bad" --netlist build/flow/synth.v \
    --config flow/config.mk --platform "$FLOW_HOME/platforms/asap7" >build/ci/bad_floorplan.log 2>&1; then
  echo "floorplan_bad_input: FAIL, the damaged layout passed"
  exit 1
fi
if ! grep -q "macros payload store: FAIL" build/ci/bad_floorplan.log; then
  echo "floorplan_bad_input: FAIL, the damaged bank was not reported"
  exit 1
fi
echo "floorplan_bad_input: PASS, the damaged bank was reported"
