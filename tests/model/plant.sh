#!/bin/sh
# usage: plant.sh [BUILD]
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/model-tests}/planted
caught=0
missed=0
rm -rf "$build/baseline"
mkdir -p "$build/baseline"

copy_model() {
    copy=$build/$1
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -Rp "$root/model" "$copy/model"

    # start from the unchanged objects so that only the planted file is compiled again
    [ -d "$build/baseline/lib" ] && cp -Rp "$build/baseline/lib" "$copy/lib"
    sed "$3" "$root/model/$2" >"$copy/model/$2"
    ! cmp -s "$root/model/$2" "$copy/model/$2"
}

# failing cases of the unchanged model, so that a known miss never counts as a catch
baseline() {
    test=$1
    make --no-print-directory -C "$here" BUILD="$build/baseline" MODEL="$root/model" MODEL_BUILD="$build/baseline/lib" \
        "$build/baseline/$test" >"$build/baseline/$test.build" 2>&1 || return 1
    "$build/baseline/$test" >"$build/baseline/$test.log" 2>&1
    tail -n 1 "$build/baseline/$test.log" | grep -q '^[0-9][0-9]* passed, [0-9][0-9]* failed$' || return 1
    grep '^FAIL ' "$build/baseline/$test.log" >"$build/baseline/$test.fails"
    return 0
}

# a planted bug is caught when its test binary builds, runs and fails a case that passes on the model
plant() {
    number=$1
    test=$2
    file=$3
    expression=$4
    what=$5
    if ! copy_model "$number" "$file" "$expression"; then
        echo "planted $number ($test, $what): could not be applied"
        missed=$((missed + 1))
        return
    fi

    if ! make --no-print-directory -C "$here" BUILD="$copy" MODEL="$copy/model" MODEL_BUILD="$copy/lib" \
        "$copy/$test" >"$copy/build.log" 2>&1; then
        echo "planted $number ($test, $what): does not build"
        missed=$((missed + 1))
        return
    fi

    if [ ! -f "$build/baseline/$test.fails" ] && ! baseline "$test"; then
        echo "planted $number ($test, $what): the unchanged model does not build or run"
        missed=$((missed + 1))
        return
    fi

    "$copy/$test" >"$copy/run.log" 2>&1
    status=$?
    summary=$(tail -n 1 "$copy/run.log" | grep -c '^[0-9][0-9]* passed, [0-9][0-9]* failed$')
    new=$(grep '^FAIL ' "$copy/run.log" | grep -v -x -F -f "$build/baseline/$test.fails" | wc -l)
    if [ "$status" -ne 0 ] && [ "$summary" -eq 1 ] && [ "$new" -gt 0 ]; then
        echo "planted $number ($test, $what): caught by $new cases"
        caught=$((caught + 1))
    else
        echo "planted $number ($test, $what): not caught"
        missed=$((missed + 1))
    fi
}

# an equivalent change must not be caught, which shows that known misses are not counted
control() {
    number=$1
    test=$2
    file=$3
    expression=$4
    what=$5
    if ! copy_model "$number" "$file" "$expression"; then
        echo "control $number ($test, $what): could not be applied"
        missed=$((missed + 1))
        return
    fi

    if [ ! -f "$build/baseline/$test.fails" ] && ! baseline "$test"; then
        echo "control $number ($test, $what): the unchanged model does not build or run"
        missed=$((missed + 1))
        return
    fi

    make --no-print-directory -C "$here" BUILD="$copy" MODEL="$copy/model" MODEL_BUILD="$copy/lib" \
        "$copy/$test" >"$copy/build.log" 2>&1 && "$copy/$test" >"$copy/run.log" 2>&1
    new=$(grep '^FAIL ' "$copy/run.log" 2>/dev/null | grep -v -x -F -f "$build/baseline/$test.fails" | wc -l)
    if [ -s "$copy/run.log" ] && [ "$new" -eq 0 ]; then
        echo "control $number ($test, $what): not caught, as expected"
        caught=$((caught + 1))
    else
        echo "control $number ($test, $what): reported as caught"
        missed=$((missed + 1))
    fi
}

# the runner itself must fail on a model that does not build or a binary that dies
plant_runner() {
    number=$1
    test=$2
    file=$3
    expression=$4
    what=$5
    if ! copy_model "$number" "$file" "$expression"; then
        echo "planted $number (run.sh, $what): could not be applied"
        missed=$((missed + 1))
        return
    fi

    if sh "$here/run.sh" "$copy" "$copy/model" "$test" >"$copy/run.log" 2>&1; then
        echo "planted $number (run.sh, $what): not caught"
        missed=$((missed + 1))
    else
        echo "planted $number (run.sh, $what): caught, $(tail -n 1 "$copy/run.log")"
        caught=$((caught + 1))
    fi
}

make --no-print-directory -C "$root/model" BUILD="$build/baseline/lib" "$build/baseline/lib/librdoq_model.a" \
    >"$build/baseline/library.build" 2>&1 || echo "the unchanged model does not build"

control 0 format_test src/records.cpp 's/^#include <algorithm>$/&\n/' "blank line"
plant 1 lane_test src/quantize.cpp 's/(u + 128) >> 8/(u + 127) >> 8/' "lmax rounds half down"
plant 2 lane_test src/quantize.cpp '/-lane.wg + table.rate(int(lmax));/{n;s/cost < lane.cost/cost <= lane.cost/;}' \
    "lane tie goes to lmax"
plant 3 lane_test src/quantize.cpp '/int64_t gs = /s/1 << 17/1 << 18/' "gain saturates at 2^18"
plant 4 decision_test src/quantize.cpp 's/value <= best_value/value < best_value/' "last tie goes to the higher position"
plant 5 decision_test src/quantize.cpp 's/table.csbf\[0\] <= group_sum/table.csbf[0] < group_sum/' \
    "zeroing tie keeps the group"
plant 6 sign_hiding_test src/quantize.cpp 's/last - first < 4/last - first < 5/' "distance 4 is not hidden"
plant 7 sign_hiding_test src/quantize.cpp 's/if (level < kMaxLevel)/if (level <= kMaxLevel)/' "clipped level may go up"
plant 8 sign_hiding_test src/quantize.cpp 's/change < best_change/change <= best_change/' "move tie goes to the last candidate"
plant 9 scan_test src/quantize.cpp 's/if (scan == 1) {/if (scan == 2) {/' "horizontal scan lost"
plant 10 format_test src/records.cpp 's/0x1021/0x8005/' "CRC-16 polynomial"
plant 11 format_test src/records.cpp 's/0x04C11DB7u/0x04C11DB6u/' "CRC-32 polynomial"
plant 12 format_test src/records.cpp 's/return 1 << (2 \* record.log2_size - 2);/return record.last_pos \/ 4 + 1;/' \
    "raster words stop after the last position"
plant 13 link_test src/receiver.cpp 's/^        if (crc_ok)$/        if (true)/' "CRC failure sets the stored error bit"
plant 14 link_test src/receiver.cpp 's/uint16_t(header_.seq - state.expected)/uint16_t(header_.seq - state.expected - 1)/' \
    "missing blocks counted one short"
plant 15 engine_test src/engine_stage.cpp 's/if (!tu_start)/if (false)/' "a commit lands on a lost report"
plant_runner 16 lane_test src/quantize.cpp 's/(u + 128) >> 8/(u + 128) >> 8 +/' "model does not build"
plant_runner 17 scan_test src/tables.cpp 's/^Tables default_tables() {$/&\n    __builtin_trap();/' "binary aborts"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
