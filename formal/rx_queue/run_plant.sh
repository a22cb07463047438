#!/bin/sh
# usage: run_plant.sh BUILD NAME
# builds the fault NAME of plants.txt into a copy of its RTL file, then every proof listed
# must fail to pass and the witness must break the named property from reset
set -u

build=$1
name=$2

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
line=$(grep "^$name " "$here/plants.txt")
[ -n "$line" ] || { echo "$name: FAIL, not in plants.txt"; exit 1; }
set -f
set -- $line
set +f
file=$2
proofs=$3
witness=$4
property=$5
expr=$(printf '%s\n' "$line" | cut -d' ' -f6-)

work=$build/plant/$name
rm -rf "$work"
mkdir -p "$work"
planted=$work/$(basename "$file")
sed "$expr" "$root/rtl/$file" > "$planted"
if cmp -s "$planted" "$root/rtl/$file"; then
  echo "$name: FAIL, the expression no longer matches rtl/$file"
  exit 1
fi

case $file in
  link/rdoq_rx_release.sv) sby=release_queue.sby; export RDOQ_RELEASE=$planted ;;
  link/rdoq_rx_check.sv) sby=check_store.sby; export RDOQ_CHECK=$planted ;;
  *) echo "$name: FAIL, no harness for rtl/$file"; exit 1 ;;
esac

start=$(date +%s)
result=""

# the proofs, which must not pass
for proof in $(echo "$proofs" | tr ',' ' '); do
  outcome=$(sh "$here/run_proof.sh" "$work" "$proof" "$sby" "$proof" open) || { echo "$name: FAIL, $outcome"; exit 1; }
  result="$result$proof $(echo "$outcome" | sed 's/.*not proven (\([A-Z]*\)).*/\1/'), "
done

# a trace from reset that breaks the property
if [ "$witness" = fill ]; then
  # the same run on the RTL as written must hold, so that only the fault breaks it
  for source in "$root/rtl/$file" "$planted"; do
    yosys -q -l "$work/fill.log" -p "read_slang --top release_queue -G FILL=1 -G INVARIANTS=0 \
      $root/rtl/common/rdoq_pkg.sv $root/rtl/mem/sram_1r1w.sv $source $here/release_queue.sv; \
      prep -top release_queue; async2sync; \
      sim -clock clk -resetn rst_n -rstlen 1 -zinit -n 600 -assert -vcd $work/fill.vcd" > /dev/null 2>&1
    if [ "$source" = "$planted" ]; then
      break
    elif grep -q "Assertion" "$work/fill.log"; then
      echo "$name: FAIL, the simulation fails on the RTL as written (log $work/fill.log)"
      exit 1
    fi
  done
  if grep -q "Assertion release_queue.$property (" "$work/fill.log"; then
    # the simulator counts both clock edges
    edges=$(sed -n 's/^Simulating cycle \([0-9]*\)\./\1/p' "$work/fill.log" | tail -n 1)
    result="${result}$property fails in simulation at clock cycle $(( edges / 2 ))"
  else
    echo "$name: FAIL, the simulation did not break $property (log $work/fill.log)"
    exit 1
  fi
else
  outcome=$(sh "$here/run_proof.sh" "$work" "$witness" "$sby" "$witness" "breaks:$property") ||
    { echo "$name: FAIL, $outcome"; exit 1; }
  result="${result}$property fails at step $(echo "$outcome" | sed 's/.* at step \([0-9]*\),.*/\1/')"
fi

echo "$name: caught, $result, $(( $(date +%s) - start )) s"
