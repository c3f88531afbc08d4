#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# run one named step and keep its log
step() {
  local name="$1"
  shift
  echo "ci: $name: started $(date +%H:%M:%S)"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "ci: $name: PASS"
    passed=$((passed + 1))
  else
    echo "ci: $name: FAIL (last lines of build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step signoff-function make signoff-function
step lanes make lanes
step lockstep make lockstep
step p1-test make p1-test
step payload-link-test make payload-link-test
step seek-stop-test make seek-stop-test
step broken-copies make broken-copies
step mutant-survivors make mutant-survivors
step flow make place
step signoff-placed make signoff-placed
step signoff-early make signoff-early
step equivalence make equivalence
step floorplan-check make floorplan-check
step floorplan-check-bad-input make floorplan-check-bad-input

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
