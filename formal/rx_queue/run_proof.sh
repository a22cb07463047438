#!/bin/sh
# usage: run_proof.sh BUILD NAME SBY TASK EXPECT
# EXPECT is "proven", "covered", "open" for a proof that must not pass, or "breaks:PROPERTY"
# for a bounded run whose trace must break PROPERTY
set -u

build=$1
name=$2
sby=$3
task=$4
expect=$5

here=$(cd "$(dirname "$0")" && pwd)
work=$build/$name
mkdir -p "$build"
start=$(date +%s)
timeout 900 sby -f -d "$work" "$here/$sby" "$task" > "$work.log" 2>&1
code=$?
took=$(( $(date +%s) - start ))

status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work.log" | tail -n 1)
[ "$code" -eq 124 ] && status=TIMEOUT
[ -n "$status" ] || status=ERROR

case $expect in
  proven)
    if [ "$status" = PASS ] && grep -q "successful proof by k-induction" "$work.log"; then
      echo "$name: proven by k-induction, depth $(sed -n 's/^depth //p;s/^proven: depth //p' "$here/$sby" | head -n 1), $took s"
      exit 0
    fi ;;
  covered)
    if [ "$status" = PASS ]; then
      steps=$(sed -n 's/.*reached cover statement.* step \([0-9]*\)$/\1/p' "$work.log" | sort -n | tr '\n' ' ' | sed 's/ $//; s/ /, /g')
      echo "$name: every cover reached, at step $steps, $took s"
      exit 0
    fi ;;
  breaks:*)
    property=${expect#breaks:}
    found=$(grep "summary:   failed assertion" "$work.log" | grep "[.\\]$property at" | head -n 1)
    if [ "$status" = FAIL ] && [ -n "$found" ] && grep -q "Assertion .*$property .* failed" "$work.log"; then
      echo "$name: trace found, $property fails at step $(echo "$found" | sed 's/.* step //'), $took s"
      exit 0
    fi ;;
  open)
    if [ "$status" = FAIL ] || [ "$status" = UNKNOWN ]; then
      echo "$name: not proven ($status), $took s"
      exit 0
    fi ;;
esac

grep -E "failed assertion|ERROR|error" "$work.log" | head -n 5 >&2
echo "$name: FAIL, expected $expect, sby gave $status after $took s (log $work.log)"
exit 1
