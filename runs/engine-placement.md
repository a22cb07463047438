# Placement of one engine out of context

The full image does not fit the device, so no full placement exists yet.
This picture is the placement of one engine alone, which is what decides
the fit. It was made from the netlist of the out-of-context run `engine_v8`
(synthesized at 17:03 from commit 54d0733, `synth_ecp5 -nowidelut`) with

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --json rdoq_engine.json --freq 72 --seed 1 --no-route --write engine_placed.json
python3 scripts/placement_png.py --json engine_placed.json --png engine-placement.png --by lane
```

![engine placement](engine-placement.png)

Each lane has its own colour and the group stage, loop and fix-up are grey.
One tile is one pixel block, drawn in the colour of most of its cells. The
placer reported:

```
Info:           DP16KD:       1/    208     0%
Info:       MULT18X18D:      48/    156    30%
Info:       TRELLIS_FF:   37686/  83640    45%
Info:     TRELLIS_COMB:   47303/  83640    56%
```

One engine takes 56% of the LUT cells of the device, so its lanes are
spread over most of the die and mix with each other. That spread is why the
engine's routed paths are 72% routing (engine out-of-context record) and why
two engines cannot be placed with the rest of the image. The engine must
shrink to about a third before a floorplan with one region per engine can
work. The placement was not repeated from a clean checkout, and it was not
routed.
