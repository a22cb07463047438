#!/bin/sh
# check.sh SIM SIM_FPGA SIM_SHORT SIM_QUEUE GEN_DEFAULTS DEFAULTS SEEDS PLANTS OUT
sim=$1
sim_fpga=$2
sim_short=$3
sim_queue=$4
gen=$5
defaults=$6
seeds=$7
plants=$8
out=$9
mkdir -p "$out"
passed=0
failed=0

# counts from the last line of a run, which must be present
tally() {
    line=$(tail -n 1 "$1")
    case "$line" in
    *" passed, "*" failed")
        p=${line%% passed*}
        f=${line#*passed, }
        f=${f%% failed}
        passed=$((passed + p))
        failed=$((failed + f))
        ;;
    *)
        echo "no result line in $1"
        failed=$((failed + 1))
        ;;
    esac
}

expect_failure() {
    if ${3:-$sim} $2 > "$out/$1.log" 2>&1; then
        echo "planted fault $1 was not caught"
        failed=$((failed + 1))
    elif grep -q " passed, [1-9][0-9]* failed" "$out/$1.log"; then
        passed=$((passed + 1))
    elif grep -q "rate tables changed under a beat\|output queue overflow" "$out/$1.log"; then
        passed=$((passed + 1))
    else
        echo "planted fault $1 ended without a result line"
        failed=$((failed + 1))
    fi
}

# default tables against the model, and the same compare on a changed copy
"$gen" > "$out/defaults.svh"
if cmp -s "$out/defaults.svh" "$defaults"; then
    passed=$((passed + 1))
else
    echo "rdoq_engine_defaults.svh differs from the model's default tables"
    failed=$((failed + 1))
fi
sed '4s/16.d[0-9]*/16'"'"'d65535/' "$defaults" > "$out/defaults_changed.svh"
if cmp -s "$out/defaults.svh" "$out/defaults_changed.svh"; then
    echo "changed default table not caught"
    failed=$((failed + 1))
else
    passed=$((passed + 1))
fi

for seed in $seeds; do
    "$sim" --seed="$seed" --tus=1500 > "$out/seed$seed.log" 2>&1
    tally "$out/seed$seed.log"
done

"$sim" --seed=11 --tus=1500 --input-stall=0 --output-stall=0 --no-tables > "$out/rate.log" 2>&1
tally "$out/rate.log"
"$sim" --seed=13 --tus=1500 --input-stall=0 --output-stall=0 > "$out/rate_commits.log" 2>&1
tally "$out/rate_commits.log"
"$sim" --seed=12 --tus=800 --input-stall=70 --output-stall=70 > "$out/slow.log" 2>&1
tally "$out/slow.log"
# the level buffer holding lvl_ready low for 256 cycles at a time
"$sim" --seed=16 --tus=1500 --hold=256 --input-stall=0 --output-stall=0 > "$out/hold.log" 2>&1
tally "$out/hold.log"
"$sim" --seed=17 --tus=1500 --hold=256 > "$out/hold_stalls.log" 2>&1
tally "$out/hold_stalls.log"
"$sim" --seed=14 --tus=1500 --resets=5 > "$out/resets.log" 2>&1
tally "$out/resets.log"
"$sim" --seed=15 --tus=1500 --resets=5 --input-stall=0 --output-stall=0 > "$out/resets_rate.log" 2>&1
tally "$out/resets_rate.log"
for size in 2 3 4 5; do
    "$sim" --seed=$((20 + size)) --tus=400 --size=$size > "$out/size$size.log" 2>&1
    tally "$out/size$size.log"
done

"$sim_fpga" --seed=31 --tus=1000 --engine=1 > "$out/fpga.log" 2>&1
tally "$out/fpga.log"

for plant in $plants; do
    expect_failure "plant_$plant" "--seed=3 --tus=300 --plant=$plant"
done
expect_failure plant_gap "--seed=3 --tus=100 --input-stall=0 --output-stall=0 --no-tables --plant=gap"
expect_failure plant_drain "--seed=3 --tus=300" "$sim_short"
expect_failure plant_queue "--seed=16 --tus=1500 --hold=256 --input-stall=0 --output-stall=0" "$sim_queue"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
