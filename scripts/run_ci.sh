#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# the unit makefiles would take these from the environment and share one folder
unset BUILD MODEL_BUILD
logs=build/top/ci
mkdir -p "$logs"
known=.ci/known_misses
passed=0
failed=0
missed=0

run_step() {
  local name=$1 limit=$2
  shift 2
  local start=$SECONDS code=0
  timeout "$limit" "$@" > "$logs/$name.log" 2>&1 || code=$?
  # a step that only reports a run made earlier gives that run's time in STEP_SECONDS
  local took=${STEP_SECONDS:-$((SECONDS - start))}
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($took s)"
    return
  fi
  [ "$code" -eq 124 ] && echo "timed out after $limit s" >> "$logs/$name.log"
  if [ -f "$known" ] && grep -q "^$name " "$known"; then
    missed=$((missed + 1))
    echo "KNOWN MISS $name: $(grep "^$name " "$known" | cut -d' ' -f2-)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $code, $took s), last lines of $logs/$name.log:"
  fi
  tail -n 15 "$logs/$name.log" | sed 's/^/    /'
}

# the full-image synthesis runs beside the unit tests, as the second heavy process
synth_start=$SECONDS
( timeout 2400 make synth > "$logs/synth-full.log" 2>&1; echo $? > "$logs/synth.code" ) &
synth_job=$!

# the planted faults run their checks in copies of the tree, beside the unit tests
mutation_start=$SECONDS
( timeout 3600 python3 scripts/mutation.py run > "$logs/mutation-run.log" 2>&1; echo $? > "$logs/mutation.code" ) &
mutation_job=$!

# model and unit tests
run_step model 600 make -C model BUILD="$root/build/model"
# unit and top-level testbenches run four at a time, each into its own log
units=$(for makefile in tests/*/Makefile; do basename "$(dirname "$makefile")"; done)
printf '%s\n' $units | xargs -P 4 -I{} bash -c \
  'start=$SECONDS; timeout 1800 make -C tests/{} check > '"$logs"'/run-{}.log 2>&1; echo "$? $((SECONDS - start))" > '"$logs"'/tests-{}.code'
for unit in $units; do
  read -r code took < "$logs/tests-$unit.code"
  STEP_SECONDS=$took run_step "tests-$unit" 10 bash -c "echo 'ran in $took s'; exit $code"
  [ "$code" -eq 0 ] || tail -n 15 "$logs/run-$unit.log" | sed 's/^/    /'
done
wait "$mutation_job"
STEP_SECONDS=$((SECONDS - mutation_start)) run_step mutation 60 bash -c "cat $logs/mutation-run.log; exit \$(cat $logs/mutation.code)"

# rtl and pins
run_step lint 600 make lint
run_step formal-rx-queue 900 make -j4 -C formal/rx_queue check BUILD="$root/build/formal/rx_queue"
run_step pin-table 120 bash -c "python3 scripts/pin_table.py --lpf constraints/rdoq_top.lpf \
  --output $logs/pin_table.rst && diff -u doc/pin_table.rst $logs/pin_table.rst"

# full image
wait "$synth_job"
STEP_SECONDS=$((SECONDS - synth_start)) run_step synth 60 bash -c "tail -n 14 $logs/synth-full.log; exit \$(cat $logs/synth.code)"
run_step pins 300 make pins
run_step crossings 900 make crossings
run_step pack 900 make pack

[ "$missed" -gt 0 ] && echo "$missed known misses, listed in $known"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
