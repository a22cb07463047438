# Engine out of context at 72 MHz

The engine was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with `nextpnr-ecp5 --out-of-context --85k --package CABGA554
--speed 7 --placer static --freq 72`, through `make -j2 -C flow/ooc
RUN=<name> SEEDS="1 2" ROUTER=router2 pnr`. The target is not met. The best
routed result is 55.94 MHz on seed 3 of commit 54d0733, against 72 MHz.
The last logic change, ec523eb, routes at 51.23 MHz on seed 2.

## Causes and fixes

The first netlist had only 16 multipliers. The weight of this release is
the constant 256, so Yosys folded P2 and P3 into shifts. The products are
now MULT18X18D cells instantiated through `rdoq_lane_product`, with the
input and output registers inside the cell, and the count is 48.

The first placement estimated 33.8 MHz and used 55,000 LUTs and 46,900
flops. Two causes were found without a routed report. The level and
escape lookups were 23-way multiplexers over registers, about 19,000 LUTs
in the lanes, and moved into distributed RAM. The whole pipeline had one
clock enable, which reached every flop. The pipeline now never stalls: the
input takes a beat only while a 32-entry output queue has room for every
slot in flight. The shadow tables moved into the block RAM that already
served register reads, and the group stage starts two stages earlier.

The placement estimate stayed near 31 MHz. ABC reported 34 LUT levels on
the longest path, which was the input CRC written as a serial loop. The
nonzero count was also a chain of 16 adders. Both are now balanced trees,
as are the priority encoders, and the mapping depth fell to 13 levels.

The first routed report, seed 2 of d63bf95, put the critical path in the
truncated sign hiding tree, from the group's candidate position through the
lane mask and two compare levels:

```
Info:   clk-to-q  0.46  0.46 Source last_best_s16_TRELLIS_FF_Q_34.Q
Info:    routing  2.56  3.02 Net last_best_s16[1] (52,28) -> (59,31)
Info:    routing  4.08  8.97 Net negative_first_s[16]_LUT4_A_D_LUT4_Z_D_...
Info:                          Sink cut_quarter_s17[3]_TRELLIS_FF_Q_29.DI
Info: 6.32 ns logic, 15.96 ns routing
ERROR: Max frequency for clock 'clk': 44.89 MHz (FAIL at 72.00 MHz)
```

Routing is 72% of the path. The engine covers more than half of the device,
so the group stage gathers its 16 lanes over long wires. The stages that
combine lanes (the candidate minimum and both sign hiding trees) held a mask
and two compare levels each, which is three long hops. Commit 54d0733 takes
one compare level a stage in all three trees and moves the store of K's
group and the TU end back to match. Seed 1 then routes at 52.18 MHz, and
its critical path is inside one lane, the decision in s10:

```
Info:   clk-to-q  0.46  0.46 Source lanes[7].lane.cost_high_s9_TRELLIS_FF_Q_16.Q
Info:    routing  4.04  4.50 Net lanes[7].lane.cost_high_s9[19] (69,67) -> (70,66)
Info:    routing  3.11  11.63 Net lanes[7].lane.pick_high_LUT4_Z_D[2] (72,66) -> (26,69)
Info:    routing  4.09  15.92 Net lanes[7].lane.pick_high (26,69) -> (67,69)
Info: 3.26 ns logic, 15.90 ns routing
ERROR: Max frequency for clock 'clk': 52.18 MHz (FAIL at 72.00 MHz)
```

Here the logic is 3.3 ns, a compare and a select, but the placer has spread
the lane's decision over 45 columns. Seed 2 of the same commit routes at
54.48 MHz, and its path runs from the descriptor through a divider by 6 and
the scale table to the B inputs of the 16 P1 multipliers:

```
Info:   clk-to-q  0.46  0.46 Source desc_s0_TRELLIS_FF_Q.Q
Info:    routing  1.73  12.93 Net qp_div[0] (26,32) -> (29,45)
Info:    routing  3.28  18.29 Net lanes[0].lane.scale[11] (29,57) -> (44,34)
Info:                          Sink lanes[3].lane.p1.multiplier.B11
Info: 5.80 ns logic, 12.55 ns routing
ERROR: Max frequency for clock 'clk': 54.48 MHz (FAIL at 72.00 MHz)
```

Seed 3 routes at 55.94 MHz with the same lane decision as seed 1, lane 7
again, 3.58 ns of logic and 14.30 ns of routing. Yosys merged the select of
lmax or lmax - 1 into the subtractor, so the decision drives a 15-bit carry
chain before the level register.

Commit ec523eb decodes the QP from a 64-entry table and registers the scale
with the descriptor. Its seed 2 routes at 51.23 MHz, with the critical path
back in the first level of the truncated sign hiding tree, from the group's
candidate position in s18 (3.85 ns logic, 15.67 ns routing). The spread from
51 to 56 MHz over seeds is placement.

The next fixes, not run, are lmax - 1 registered in s9 so that the decision
only selects registered values, the candidate position registered once
more before the mask of the truncated tree, and a placement region per lane
next to its three multipliers.

## Figures

| Step | Commit | LUT4 logic | CCU2C | DPR16X4 | Flops | MULT | Fmax |
|---|---|---|---|---|---|---|---|
| first netlist | c920df6 | 35,882 | 8,407 | 0 | 47,868 | 16 | not placed |
| instantiated products | d2bdf38 | 36,991 | 9,000 | 0 | 46,911 | 48 | 33.8 placed |
| rate files in RAM | c9ca858 | 24,297 | 9,004 | 576 | 44,763 | 48 | stopped |
| no enable, shadow in RAM | 3659859 | 23,703 | 8,978 | 708 | 34,814 | 48 | 31.6 placed |
| last files, masked offers | cf15a8c | 20,770 | 9,090 | 772 | 32,505 | 48 | 30.7 placed, heap placer |
| balanced CRC and encoders | d63bf95 | 20,886 | 8,978 | 774 | 32,531 | 48 | 44.89 routed |
| one compare level a stage | 54d0733 | 20,851 | 8,975 | 774 | 37,686 | 48 | 52.18, 54.48, 55.94 routed |
| QP table, scale registered | ec523eb | 21,177 | 8,964 | 774 | 37,700 | 48 | 51.23 routed |

"placed" is nextpnr's estimate after placement. The routed figures of
54d0733 are seeds 1, 2 and 3, and that of ec523eb is seed 2. Seed 1 of
54d0733 reports:

```
Info:     Total LUT4s:     43445/83640    51%
Info:         logic LUTs:  20851/83640    24%
Info:         carry LUTs:  17950/83640    21%
Info:           RAM LUTs:   3096/10455    29%
Info:          RAMW LUTs:   1548/20910     7%
Info:      Total DFFs:     37686/83640    45%
Info: 	              DP16KD:       1/    208     0%
Info: 	          MULT18X18D:      48/    156    30%
```

`make report` runs `flow/ooc/summary.sh`, which fails when a seed misses
the frequency or, for the engine, when the MULT18X18D count is not exactly
48. With MULTIPLIERS=47 it reports `MULT18X18D count 48, expected 47` and
fails, which is how that check was seen to work.

## Not met or not checked

The 72 MHz target is not met on any seed. The engine uses about three times
the 15,000 LUTs of the plan, so two engines would not fit beside the other
units. The runs of d63bf95 and later used router2 to save time, and the
first used router1. Hold was not reported separately by nextpnr. Commit 593dd18 changed no logic that the
d63bf95 run saw apart from merging two identical copy data registers and a
width cast.
