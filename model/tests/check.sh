#!/bin/sh
# usage: check.sh TOOL SMOKE WORKDIR
absolute() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }
tool=$(absolute "$1")
smoke=$(absolute "$2")
mkdir -p "$3"
work=$(absolute "$3")
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

pass() { passed=$((passed + 1)); }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }
expect() { if [ "$1" = 0 ]; then pass; else fail "$2"; fi; }
words() { grep -v '^#' "$1"; }
same() { words "$1" > "$work/a.txt" && words "$2" > "$work/b.txt" && cmp -s "$work/a.txt" "$work/b.txt"; }

# library checks
"$smoke" > "$work/smoke.log"
status=$?
cat "$work/smoke.log"
smoke_passed=$(tail -1 "$work/smoke.log" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p')
smoke_failed=$(tail -1 "$work/smoke.log" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p')
if [ -z "$smoke_passed" ]; then
    fail "smoke test gave no summary line"
else
    passed=$((passed + smoke_passed))
    failed=$((failed + smoke_failed))
    [ "$status" = 0 ] || [ "$smoke_failed" != 0 ] || fail "smoke test exit status"
fi

# planted differences must be caught, one in each group of checks
"$smoke" --plant > "$work/plant.log"
status=$?
for name in "descriptor encode and decode" "hidden sign parity" "link round trip with fixed:256" \
    "fault drop:0:3 outcome" "table epochs" "output link round trip"; do
    [ $status != 0 ] && grep "^FAIL" "$work/plant.log" | grep -q "$name"
    expect $? "smoke test misses a planted fault in: $name"
done

# stimulus, link and run through the tool
cd "$work"
"$tool" gen --kind mixed --seed 7 --tus 60 --tu0 m0.tu --tu1 m1.tu --link m.link --policy random:1:256:4 > /dev/null
expect $? "gen mixed"
"$tool" link-tx --tu0 m0.tu --tu1 m1.tu --link tx.link --policy random:1:256:4 > /dev/null
same m.link tx.link
expect $? "link-tx matches gen --link"
"$tool" link-rx --link m.link --tu0 r0.tu --tu1 r1.tu > /dev/null
same m0.tu r0.tu && same m1.tu r1.tu
expect $? "link-rx gives back the TU streams"
"$tool" run --link m.link --out0 l0.out --out1 l1.out --trace l.trace --out-link o.link > /dev/null
expect $? "run over the link stream"
"$tool" run --tu0 m0.tu --tu1 m1.tu --out0 t0.out --out1 t1.out > /dev/null
same l0.out t0.out && same l1.out t1.out
expect $? "run gives the same output from TU and link streams"
"$tool" link-rx --records --link o.link --tu0 d0.out --tu1 d1.out > /dev/null
same l0.out d0.out && same l1.out d1.out
expect $? "downstream decoder gives back the output streams"

"$tool" link-tx --tu0 m0.tu --tu1 m1.tu --link f.link --policy fixed:48 --fault drop:0:4 --fault payload-error:1:6 > /dev/null &&
    "$tool" run --link f.link --out0 f0.out --out1 f1.out --out-link fo.link --out-policy random:1:200:2 > /dev/null &&
    "$tool" link-rx --records --link fo.link --tu0 fd0.out --tu1 fd1.out > /dev/null &&
    same f0.out fd0.out && same f1.out fd1.out && grep -q '^0[67]' f0.out
expect $? "downstream decoder gives back damaged and lost records"

# replay of a good trace, and of planted bad ones
"$tool" replay --link m.link --trace l.trace > replay.log
expect $? "replay of the model's own trace"
words l.trace | awk 'NR == 100 { $0 = substr($0, 1, 9) substr("123456789abcdef0", index("0123456789abcdef", substr($0, 10, 1)), 1) substr($0, 11) } { print }' > bad.trace
"$tool" replay --link m.link --trace bad.trace > bad.log
[ $? = 1 ] && grep -q "decision mismatch" bad.log
expect $? "replay catches a changed decision"
words l.trace | awk 'NR == 50 { c = substr($0, 16, 1); $0 = substr($0, 1, 15) (c == "0" ? "1" : "0") } { print }' > crc.trace
"$tool" replay --link m.link --trace crc.trace > crc.log
[ $? = 1 ] && grep -q "input mismatch" crc.log
expect $? "replay reports an input mismatch"
: > empty.trace
"$tool" replay --link m.link --trace empty.trace > empty.log
[ $? = 1 ]
expect $? "replay fails on an empty trace"

# faults through the tool
for fault in drop:1:2 header-bit:1:2:33 payload-bit:1:2:0:5 trailer-flag:1:2 payload-error:1:2 truncate:1:2:3 skip-sequence:1:2:3 restart:1:2; do
    "$tool" link-tx --tu0 m0.tu --tu1 m1.tu --link f.link --policy fixed:64 --fault $fault > /dev/null &&
        "$tool" run --link f.link > f.log &&
        grep -q "^engine 1 .* damaged [1-9]" f.log
    expect $? "fault $fault leaves a damaged TU on engine 1"
done

# bad input is refused
printf '0123\n' > bad.tu
"$tool" run --tu0 bad.tu > /dev/null 2> bad.err
[ $? = 2 ] && grep -q "expected 18 hex digits" bad.err
expect $? "malformed stream file is refused"

# committed cases are what their generator gives
if [ -d "$here/../../tests/cases/model" ]; then
    sh "$here/../tools/make_cases.sh" "$tool" "$work/cases" > /dev/null
    status=0
    for file in "$here/../../tests/cases/model"/*.tu "$here/../../tests/cases/model"/*.link "$here/../../tests/cases/model"/*.out "$here/../../tests/cases/model"/*.trace "$here/../../tests/cases/model"/*.counters; do
        cmp -s "$file" "$work/cases/$(basename "$file")" || status=1
    done
    expect $status "committed cases match their generator"
else
    fail "tests/cases/model is missing"
fi

# a full frame in seconds
start=$(date +%s)
"$tool" frame > frame.log
status=$?
elapsed=$(($(date +%s) - start))
cat frame.log
[ $status = 0 ] && grep -q "^groups 388800$" frame.log && [ $elapsed -le 20 ]
expect $? "1080p frame of 388,800 groups within 20 s"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
