#!/bin/sh
# usage: run.sh SIM OUTDIR SCENARIO...
sim=$1
out=$2
shift 2
mkdir -p "$out"
rm -f "$out"/*.log

# two simulations at a time, the planted fault with them
for scenario in "$@" planted; do
  echo "$scenario"
done | xargs -P 2 -I {} sh -c '
  if [ {} = planted ]; then
    "$0" +scenario=faults +seed=3 +planted=1 > "$1/planted.log" 2>&1
  else
    "$0" +scenario={} +seed=3 > "$1/{}.log" 2>&1
  fi' "$sim" "$out"

passed=0
failed=0
for scenario in "$@"; do
  if grep -q "^PASS $scenario\$" "$out/$scenario.log" && ! grep -q "^FAIL" "$out/$scenario.log"; then
    passed=$((passed + 1))
    echo "pass $scenario"
  else
    failed=$((failed + 1))
    echo "FAIL $scenario"
    grep -E "^(FAIL|     )" "$out/$scenario.log" | head -20
  fi
done

# one corrupted output word must make the checker fail
if grep -q "^FAIL faults" "$out/planted.log" && grep -q "word differs from the reference" "$out/planted.log"; then
  passed=$((passed + 1))
  echo "pass planted output fault caught"
else
  failed=$((failed + 1))
  echo "FAIL planted output fault not caught"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
