#!/usr/bin/env bash
set -uo pipefail

# the unit makefiles take BUILD from the environment, so the folder comes as an argument
build=$1
unset BUILD
logs=$build/release
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs/results.txt"

# a failed stage is recorded and the release goes on, so that every later
# stage still runs and reports
stage() {
  local name=$1 start=$SECONDS code=0
  shift
  echo "start $name: $*"
  "$@" > "$logs/$name.log" 2>&1 || code=$?
  if [ "$code" -eq 0 ]; then
    echo "PASS $name ($((SECONDS - start)) s)" >> "$logs/results.txt"
  else
    echo "FAIL $name (exit $code, $((SECONDS - start)) s, $logs/$name.log)" >> "$logs/results.txt"
  fi
}

stage lint make lint
stage test make test

# Place and route take one core per seed for hours, so they run beside the
# simulations. They start after the CI suite, which synthesizes the image and
# writes the crossing list that the seeds read after routing.
{
  stage pnr-seeds make pnr-seeds
  stage bitstream make bitstream
} &
pnr_job=$!

stage rx-full-length make -C tests/rx_link full-length BUILD="$build/rx_link" MODEL_BUILD="$build/model"
stage top-full-length make -C tests/top full-length BUILD="$build/tb_top" MODEL_BUILD="$build/model"
stage top-frame make -C tests/top full-length-frame BUILD="$build/tb_top" MODEL_BUILD="$build/model"
stage coverage make coverage
stage netlist-smoke make netlist-smoke
stage fourstate make -C tests/fourstate check BUILD="$build/top/tests/fourstate"
wait "$pnr_job"

echo
cat "$logs/results.txt"
[ -f "$logs/pnr-seeds.log" ] && sed -n '/^clock /,$p' "$logs/pnr-seeds.log"
failed=$(grep -c '^FAIL' "$logs/results.txt")
echo "release: $(grep -c '^PASS' "$logs/results.txt") stages passed, $failed failed"
[ "$failed" -eq 0 ]
