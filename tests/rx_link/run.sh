#!/bin/sh
# usage: run.sh SIM OUTDIR PLANTDIR SCENARIO...
sim=$1
out=$2
plants=$3
shift 3
mkdir -p "$out"
rm -f "$out"/*.log

# two simulations at a time, the planted faults with them
{
  for scenario in "$@" planted; do
    echo "$scenario $sim"
  done
  grep -v '^#' plants.txt | while read -r name scenario rest; do
    echo "$scenario $plants/$name/sim/Vtb_rx_link $name"
  done
} | xargs -P 2 -L 1 sh -c '
  if [ -n "$3" ]; then
    "$2" +scenario=$1 +seed=3 > "$0/plant_$3.log" 2>&1
  elif [ $1 = planted ]; then
    "$2" +scenario=faults +seed=3 +planted=1 > "$0/planted.log" 2>&1
  else
    "$2" +scenario=$1 +seed=3 > "$0/$1.log" 2>&1
  fi' "$out"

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

# each RTL fault must fail its scenario, by a check rather than a time-out
for name in $(grep -v '^#' plants.txt | cut -d' ' -f1); do
  scenario=$(grep "^$name " plants.txt | cut -d' ' -f2)
  if grep -q "^FAIL $scenario: [0-9]* failures" "$out/plant_$name.log"; then
    passed=$((passed + 1))
    echo "pass planted $name caught"
    grep -m 2 "^FAIL" "$out/plant_$name.log" | sed "s/^/     /"
  else
    failed=$((failed + 1))
    echo "FAIL planted $name not caught"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
