#!/usr/bin/env bash
set -euo pipefail

# a run with the other router keeps its own folder beside the default one
router=${ROUTER:-router1}
out=$FULL/seed$SEED
[ "$router" = router1 ] || out=$out-$router
mkdir -p "$out"

# only the first full run may finish with failing timing, and its record says so
allow=()
if [ "${TIMING_ALLOW_FAIL:-0}" = 1 ]; then
  allow=(--timing-allow-fail)
fi

# the PLL and floorplan scripts print their sites and region table on stdout, nextpnr logs on stderr and in pnr.log;
# after routing, the crossing script writes the routed delay of every listed crossing
CROSSINGS=$FULL/crossings.txt CROSSING_REPORT=$out/crossing_routes.txt \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$FULL/rdoq_top.json" --lpf "$LPF" \
  --placer static --router "$router" --seed "$SEED" \
  --pre-pack flow/full/plls.py --pre-place flow/full/floorplan.py --post-route flow/full/crossing_routes.py \
  --report "$out/report.json" --detailed-timing-report --textcfg "$out/rdoq_top.config" --write "$out/rdoq_top_routed.json" \
  -l "$out/pnr.log" "${allow[@]}" > "$out/floorplan.txt"
