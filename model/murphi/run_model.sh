#!/bin/sh
# Murphi model run
#
# usage: run_model.sh NAME SOURCE BUILD_DIR EXPECT [MESSAGE [CONSTANT=VALUE ...]]
# EXPECT is pass or fail; a run expected to fail must fail on MESSAGE (a regex).

set -u
name=$1
source=$2
build=$3
expect=$4
shift 4
message=${1:-}
[ $# -gt 0 ] && shift

threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}

# write the copy with its switches flipped
copy=$build/$name.m
cp "$source" "$copy" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$copy" || { echo "model: $name: no constant $constant in $source"; exit 1; }
  sed -i "s/^  $constant: [a-z0-9-]*;/  $constant: $value;/" "$copy"
done

# generate and compile the verifier
echo "model: $name: generating verifier ($threads threads)"
rumur --threads "$threads" --value-type int32_t --deadlock-detection stuck \
  --output "$build/$name.c" "$copy" > "$build/$name.rumur.log" 2>&1 \
  || { cat "$build/$name.rumur.log"; echo "model: $name: FAILED to generate"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "model: $name: FAILED to compile"; exit 1; }

# check, with the five-minute limit
echo "model: $name: checking, expected to $expect"
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
error=$(grep -E 'Assertion failed|Invariant .* failed|[Dd]eadlock|read of undefined|out of range' "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "model: $name: FAILED, ran past $limit s"
  exit 1
fi
if grep -q 'No error found' "$build/$name.log" && [ $status -eq 0 ]; then
  result=pass
else
  result=fail
fi

echo "model: $name: $result, $summary"
[ -n "$error" ] && echo "model: $name: $error"
if [ "$result" != "$expect" ]; then
  echo "model: $name: FAILED, expected $expect (log $build/$name.log)"
  exit 1
fi
if [ "$expect" = fail ] && ! grep -qE "$message" "$build/$name.log"; then
  echo "model: $name: FAILED, the error is not \"$message\" (log $build/$name.log)"
  exit 1
fi
echo "model: $name: ok"
