#!/bin/sh
# usage: run.sh BUILD MODEL TEST...
build=$1
model=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
passed=0
failed=0
mkdir -p "$build/logs"

for name in "$@"; do
    log=$build/logs/$name.build
    if ! make --no-print-directory -C "$here" BUILD="$build" MODEL="$model" "$build/$name" >"$log" 2>&1; then
        tail -n 20 "$log"
        echo "FAIL $name: does not build"
        failed=$((failed + 1))
        continue
    fi

    out=$build/logs/$name.out
    "$build/$name" >"$out" 2>&1
    status=$?
    cat "$out"
    summary=$(tail -n 1 "$out" | sed -n 's/^\([0-9][0-9]*\) passed, \([0-9][0-9]*\) failed$/\1 \2/p')
    if [ -z "$summary" ]; then
        echo "FAIL $name: exit status $status without a summary line"
        failed=$((failed + 1))
        continue
    fi

    case_passed=${summary% *}
    case_failed=${summary#* }
    passed=$((passed + case_passed))
    failed=$((failed + case_failed))

    # a failing status with no failed case is still a failure
    if [ "$status" -ne 0 ] && [ "$case_failed" -eq 0 ]; then
        echo "FAIL $name: exit status $status"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
