#!/bin/sh
# usage: run_variant.sh BUILD_DIR NAME SOURCE SWITCH EXPECT
# SWITCH is a constant to flip (or "none"); EXPECT is "pass" or the violation the checker must report
set -eu

build=$1
name=$2
source=$3
switch=$4
expect=$5

mkdir -p "$build"
command -v rumur >/dev/null || { echo "$name: rumur not found" >&2; exit 1; }

if [ "$switch" = none ]; then
  cp "$source" "$build/$name.m"
else
  sed -e "s/^const $switch: true;/const $switch: TOGGLED;/" \
      -e "s/^const $switch: false;/const $switch: true;/" \
      -e "s/^const $switch: TOGGLED;/const $switch: false;/" "$source" > "$build/$name.m"
  if cmp -s "$source" "$build/$name.m"; then
    echo "$name: switch $switch not found in $source" >&2
    exit 1
  fi
fi

rumur --quiet --threads 1 --pack-state off --deadlock-detection stuck \
  --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
summary=$(grep -E "states, .* rules fired in" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time-out after 300 s" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    grep -A 2 "error trace for" "$build/$name.log" >&2 || true
    echo "$name: FAIL, expected no violation ($summary)" >&2
    exit 1
  fi
  echo "$name: pass, $summary"
else
  if [ "$status" -eq 0 ] || ! grep -qF "$expect" "$build/$name.log"; then
    echo "$name: FAIL, expected the violation \"$expect\" (exit $status, $summary)" >&2
    exit 1
  fi
  echo "$name: violation found as expected, \"$expect\", $summary"
fi
