#!/bin/sh
# summary.sh OUT FREQ SEEDS..., with MULTIPLIERS set to the exact MULT18X18D count expected
out=$1
freq=$2
shift 2
status=0
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D|DP16KD)$" "$out/utilization.txt" ||
    { echo "no cell counts in $out/utilization.txt"; status=1; }
if [ -n "$MULTIPLIERS" ]; then
    count=$(awk '$2 == "MULT18X18D" {print $1}' "$out/utilization.txt")
    if [ "${count:-0}" != "$MULTIPLIERS" ]; then
        echo "MULT18X18D count ${count:-0}, expected $MULTIPLIERS"
        status=1
    fi
fi
for seed in "$@"; do
    python3 - "$out/seed$seed.json" "$freq" "$seed" <<'PY' || status=1
import json, sys
path, target, seed = sys.argv[1], float(sys.argv[2]), sys.argv[3]
report = json.load(open(path))
fmax = report.get("fmax", {})
if not fmax:
    print("seed %s: no clock in the report" % seed)
    sys.exit(1)
worst = 0
for clock, figures in fmax.items():
    achieved = figures["achieved"]
    print("seed %s: %s %.2f MHz against %.2f MHz" % (seed, clock, achieved, target))
    worst = achieved if not worst else min(worst, achieved)
for cell, figures in sorted(report.get("utilization", {}).items()):
    if figures["used"]:
        print("seed %s: %s %d of %d" % (seed, cell, figures["used"], figures["available"]))
sys.exit(0 if worst >= target else 1)
PY
done
exit $status
