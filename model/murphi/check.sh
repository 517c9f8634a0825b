#!/bin/sh
set -u
name=$1
model=$2
expect=$3
shift 3
dir=${BUILD:-build}
limit=${LIMIT:-300}
mkdir -p "$dir"

# VARIANT
source="$dir/$name.m"
cp "$model" "$source"
for edit in "$@"; do
  sed -e "$edit" "$source" > "$source.new"
  if cmp -s "$source" "$source.new"; then
    echo "$name: FAIL, edit matched nothing: $edit"
    exit 1
  fi
  mv "$source.new" "$source"
done

# VERIFIER
if ! rumur --threads 3 --deadlock-detection off --output "$dir/$name.c" "$source" > "$dir/$name.rumur" 2>&1; then
  echo "$name: FAIL, rumur did not accept the model (see $dir/$name.rumur)"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread; then
  echo "$name: FAIL, verifier did not compile"
  exit 1
fi

# RUN
start=$(date +%s)
timeout "$limit" "$dir/$name" > "$dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$dir/$name.log" | tail -1)
found=$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|out-of-range|integer overflow|Error|not hit' "$dir/$name.log" | sed 's/^[[:space:]]*//')
figures="${states:-no} states, ${seconds} s"

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time-out after $limit s ($figures)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$dir/$name.log"; then
    echo "$name: PASS, $figures"
    exit 0
  fi
  echo "$name: FAIL, $found ($figures, log $dir/$name.log)"
  exit 1
fi
# The verifier runs three threads, so the first error it reports can differ
# between runs, and an expectation may list each error its fault can cause.
if [ $status -ne 0 ] && printf '%s\n' "$found" | grep -qE "$expect"; then
  echo "$name: CAUGHT, $found ($figures)"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\" but got: ${found:-no error} ($figures)"
exit 1
