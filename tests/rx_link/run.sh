#!/bin/sh
# run every scenario, then the planted fault that the checker must catch
sim=$1
out=$2
shift 2
mkdir -p "$out"
passed=0
failed=0

for scenario in "$@"; do
  if "$sim" +scenario="$scenario" +seed=3 > "$out/$scenario.log" 2>&1 &&
     grep -q "^PASS $scenario" "$out/$scenario.log" && ! grep -q "^FAIL" "$out/$scenario.log"; then
    passed=$((passed + 1))
    echo "pass $scenario"
  else
    failed=$((failed + 1))
    echo "FAIL $scenario"
    grep -E "^(FAIL|     )" "$out/$scenario.log" | head -20
  fi
done

# one corrupted output word must make the checker fail
if "$sim" +scenario=faults +seed=3 +planted=1 > "$out/planted.log" 2>&1 &&
   grep -q "^FAIL faults" "$out/planted.log"; then
  passed=$((passed + 1))
  echo "pass planted output fault caught"
else
  failed=$((failed + 1))
  echo "FAIL planted output fault not caught"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
