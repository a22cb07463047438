#!/bin/sh
# usage: run.sh SIM OUTDIR PLANTDIR SCENARIO[:SEED]...
# a scenario given with seeds passes when every seed passes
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
    case $1 in
      *:*) "$2" +scenario=${1%%:*} +seed=${1#*:} > "$0/${1%%:*}_${1#*:}.log" 2>&1 ;;
      *) "$2" +scenario=$1 +seed=3 > "$0/$1.log" 2>&1 ;;
    esac
  fi' "$out"

# a listed case that fails is a known miss, and one that passes is reported for removal
passed=0
failed=0
known=0
for scenario in $(printf '%s\n' "$@" | sed 's/:.*//' | uniq); do
  logs=$(printf '%s\n' "$@" | sed -n "s/^$scenario\$/$scenario.log/p; s/^$scenario:\(.*\)/${scenario}_\1.log/p")
  runs=0
  missed=""
  for log in $logs; do
    runs=$((runs + 1))
    if ! grep -q "^PASS $scenario\$" "$out/$log" || grep -q "^FAIL" "$out/$log"; then
      missed="$missed $log"
    fi
  done
  seeds=""
  if [ $runs -gt 1 ]; then
    seeds=", $((runs - $(echo $missed | wc -w))) of $runs seeds"
    [ -n "$missed" ] && seeds="$seeds, failing$(echo "$missed" | sed "s/${scenario}_\([0-9]*\)\.log/\1/g")"
  fi
  listed=$(grep "^$scenario " known_misses.txt | cut -d' ' -f2-)
  if [ -z "$missed" ]; then
    passed=$((passed + 1))
    echo "pass $scenario$seeds"
    [ -n "$listed" ] && echo "     note: $scenario passes, so its line in known_misses.txt can go"
  elif [ -n "$listed" ]; then
    known=$((known + 1))
    echo "KNOWN MISS $scenario$seeds: $listed"
  else
    failed=$((failed + 1))
    echo "FAIL $scenario$seeds"
  fi
  for log in $missed; do
    if [ $runs -gt 1 ]; then
      echo "     $log:"
      grep -E "^FAIL|last 100 us" "$out/$log" | head -3 | sed "s/^ */       /"
    else
      grep -E "^(FAIL|     )" "$out/$log" | head -20
    fi
  done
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

echo "$passed passed, $known known misses (tests/rx_link/known_misses.txt), $failed failed"
[ "$failed" -eq 0 ]
