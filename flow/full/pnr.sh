#!/usr/bin/env bash
set -euo pipefail

# a run with the other router keeps its own folder beside the default one
router=${ROUTER:-router1}
out=$FULL/seed$SEED
[ "$router" = router1 ] || out=$out-$router

# the HeAP placer takes a maximum density (PLACER_DENSITY, 0 to 1) and runs in its own folder
placer=${PLACER:-static}
placer_args=()
if [ "$placer" = heap ]; then
  density=${PLACER_DENSITY:-0.9}
  placer_args=(--placer-heap-beta "$density" --threads "${PNR_THREADS:-4}")
  out=$out-heap$density
fi
mkdir -p "$out"

# only the first full run may finish with failing timing, and its record says so
allow=()
if [ "${TIMING_ALLOW_FAIL:-0}" = 1 ]; then
  allow=(--timing-allow-fail)
fi

# STAGE=place stops after placement and keeps it, STAGE=route routes a kept
# placement. Routing alone loads the placed netlist without packing, so the
# clock script puts the LPF's clock targets back before the router starts.
case "${STAGE:-all}" in
  all)
    stage=(--json "$FULL/rdoq_top.json" --pre-pack flow/full/plls.py --pre-place flow/full/floorplan.py) ;;
  place)
    stage=(--json "$FULL/rdoq_top.json" --pre-pack flow/full/plls.py --pre-place flow/full/floorplan.py
           --no-route --write "$out/placed.json") ;;
  route)
    # the placement is that of make place, in the router1 folder; it carries
    # the placing run's router among its settings, which nextpnr takes over
    # --router, so the copy routed here is set to this run's router
    [ "$out" = "$FULL/seed$SEED" ] || cp "$FULL/seed$SEED/placed.json" "$out/placed.json"
    sed -i "s/\"router\": \"router[12]\"/\"router\": \"$router\"/" "$out/placed.json"
    grep -q "\"router\": \"$router\"" "$out/placed.json"
    stage=(--json "$out/placed.json" --no-pack --no-place --pre-route flow/full/clocks.py) ;;
  *)
    echo "pnr.sh: unknown STAGE ${STAGE}" >&2
    exit 1 ;;
esac
log=pnr.log
listing=floorplan.txt
[ "${STAGE:-all}" = place ] && log=pnr-place.log
[ "${STAGE:-all}" = route ] && listing=clocks.txt
routed=()
if [ "${STAGE:-all}" != place ]; then
  routed=(--post-route flow/full/post_route.py --report "$out/report.json" --detailed-timing-report
          --textcfg "$out/rdoq_top.config" --write "$out/rdoq_top_routed.json")
fi

# stale results of an earlier run must not stand for this one
rm -f "$out/$log" "$out/${log%.log}.status" "$out/${log%.log}.command"
[ "${STAGE:-all}" = place ] || rm -f "$out/report.json" "$out/crossing_routes.txt" "$out/pad_routes.txt" \
  "$out/rdoq_top.config" "$out/rdoq_top_routed.json"

# seeds that run side by side keep their logs to pnr.log
quiet=()
[ "${PNR_QUIET:-0}" = 1 ] && quiet=(-q)

command=(nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$LPF"
         --placer "$placer" "${placer_args[@]}" --router "$router" --seed "$SEED" "${stage[@]}" "${routed[@]}"
         -l "$out/$log" "${quiet[@]}" "${allow[@]}")
echo "${command[*]}" > "$out/${log%.log}.command"

# the PLL, floorplan and clock scripts print their sites, region table and targets on stdout, nextpnr logs on
# stderr and in pnr.log; after routing, the crossing script writes the routed delay of every listed crossing
# and the pad script those between usb_data[9]'s pin and its fabric flops. A run that reaches the time limit
# (PNR_TIME_LIMIT, a duration for timeout) is stopped, so that a stuck router ends as a failed seed.
limit=${PNR_TIME_LIMIT:-5h}
status=0
NETLIST=$FULL/rdoq_top.json LPF=$LPF CROSSINGS=$FULL/crossings.txt CROSSING_REPORT=$out/crossing_routes.txt PAD_REPORT=$out/pad_routes.txt \
  timeout --kill-after=60 "$limit" "${command[@]}" > "$out/$listing" || status=$?
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "stopped at the time limit of $limit" > "$out/${log%.log}.status"
else
  echo "exit $status" > "$out/${log%.log}.status"
fi
exit "$status"
