#!/usr/bin/env bash
set -euo pipefail

out=$FULL/seed$SEED
mkdir -p "$out"

# only the first full run may finish with failing timing, and its record says so
allow=()
if [ "${TIMING_ALLOW_FAIL:-0}" = 1 ]; then
  allow=(--timing-allow-fail)
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$FULL/rdoq_top.json" --lpf "$LPF" \
  --placer static --seed "$SEED" \
  --pre-place flow/full/floorplan.py \
  --report "$out/report.json" --textcfg "$out/rdoq_top.config" \
  -l "$out/pnr.log" "${allow[@]}"
