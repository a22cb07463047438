# Engine area

The first full image needed 136,369 LUT cells and 107,585 flops after
packing against 83,640 of each, and the two engines were 92,738 of its LUTs.
This record gives where the engine's area went, what was changed, and the
size and out-of-context timing that result. Every figure is from
`synth_ecp5 -nowidelut`, with LUT-equivalents counting LUT4 once, CCU2C
twice and TRELLIS_DPR16X4 six times. Every step was checked bit-exact with
`make -C tests/engine check` (68,755 passed, 0 failed).

## Where the area was

At bb8f65a the engine synthesized to 20,851 LUT4, 8,975 CCU2C, 774
DPR16X4 and 37,686 flops, 43,445 LUT-equivalents. One lane synthesized
alone took 708 LUT4, 396 CCU2C, 36 DPR16X4 and 1,290 flops (1,716
LUT-equivalents), so the sixteen lanes held 27,456 LUT-equivalents and
20,640 flops, and the engine's own logic about 16,000 and 17,000.

Most of the flops were values carried unchanged from stage to stage:

| Values | Bits | Stages | Flops |
|---|---|---|---|
| levels and signs, s12 to s22 | 256 | 11 | 2,816 |
| levels as written and index, s19 to s24 | 262 | 6 | 1,572 |
| sign hiding offers, s14 to s18 | 944 | 5 | 4,720 |
| descriptor fields, each to its last use, up to s24 | 53 | up to 24 | about 960 |
| table flags, to s14 and s20 | 81 | 10 and 16 | about 1,000 |
| input CRC, s1 to s19 | 16 | 19 | 304 |
| last position rates, s6 to s9 | 128 | 4 | 512 |
| per lane: lmax, the lmax + 1 and lmax - 2 indices, both lvl, both R, wg, wd, steps and rate changes | | 2 to 8 | 814 of 1,290 |

The costs were 27 bits wide everywhere (group values 32, TU values 38),
which a 16-bit weight needs. The weight of this release is 256, for which
20, 24 and 30 bits hold every value. Each lane kept its own 27-bit copy of
J(0) = sig[0] and computed rate_one - sig[0] itself, both of them per-TU
values. It built every case of the distortion step and of the rate change
of both moves as a separate adder and then added the two, three adders a
move after the muxes. The levels were given their sign hiding step and
their sign twice, at the group write in s19 and at the fix-up in s24, each
time with an increment, a decrement and a negation per lane.

Sign hiding is decided twice per group, once whole and once truncated at
the group's candidate. The truncated decision cannot move into the two idle
slots after a TU on the whole-group tree. K's group is known when the last
group passes s19, when the idle slots are already past the tree in s15 to
s18, and the fix-up write must reach the level port before the next TU's
writes. Both trees stay.

## Changes

| Commit | Change |
|---|---|
| f84a5ff | queue credit counts the two slots after a TU (a fault, see below) |
| bd7d7d9 | costs sized for the weight of 256, moves from candidate costs |
| 6432158 | levels, CRC and per-TU values in distributed RAM, one write adder per lane, narrower in-group sums |
| 8614a74, 9092c89 | a local copy of sig[0] and sig[0] - R(1) in every lane, kept apart in synthesis |

The lane now forms each move with one subtract. Where the new level is also
a candidate it is the difference of two candidate costs (J(lmax) -
J(lmax - 1) for the up move from lmax - 1), and otherwise a distortion step
less the present lvl, to which the third lookup is added later. The lane
carries no R or wg past s9. Escape word 15 of each component reads as zero,
so the rate files need no mask.

The engine keeps the levels in a 16-deep ring from s11 to s23, the CRC in a
32-deep ring, and the descriptor fields and table flags in 16-entry RAMs
addressed by a 4-bit TU number. The group write and the fix-up write share
one add per lane, which applies the sign and the sign hiding step together.
The last position rates are read in s9 instead of s5, and a vertical scan
swaps the row and column addresses so that only the diagonal scan maps
lanes differently. Only level flags pass s12.

## Figures

| Step | Commit | LUT4 | CCU2C | DPR16X4 | Flops | LUT-equivalents | Fmax (MHz) |
|---|---|---|---|---|---|---|---|
| start | bb8f65a | 20,851 | 8,975 | 774 | 37,686 | 43,445 | 52.18 and 54.48 routed (54d0733) |
| lane widths and moves | bd7d7d9 | 19,504 | 6,097 | 774 | 28,182 | 36,342 | not placed |
| rings and TU stores | 6432158 | 17,212 | 5,474 | 885 | 21,551 | 33,470 | 49.88 routed, seed 1 |
| local sig[0] | 9092c89 | 17,651 | 5,634 | 885 | 22,076 | 34,229 | 60.15 and 64.19 routed |

| Lane alone | LUT4 | CCU2C | DPR16X4 | Flops | LUT-equivalents |
|---|---|---|---|---|---|
| bb8f65a | 708 | 396 | 36 | 1,290 | 1,716 |
| 9092c89 | 693 | 245 | 36 | 779 | 1,399 |

The engine keeps 48 MULT18X18D and 1 DP16KD. The routed runs used
`make -j2 -C flow/ooc RUN=engine-area SEEDS="1 2" ROUTER=router2 report`
(`--placer static`, 72 MHz).

Commit cf25a5b after it only renames a register and drops two unused
package functions. Seed 1 of 9092c89 reports:

```
Info:     Total LUT4s:     34229/83640    40%
Info:         logic LUTs:  17651/83640    21%
Info:         carry LUTs:  11268/83640    13%
Info:           RAM LUTs:   3540/10455    33%
Info:          RAMW LUTs:   1770/20910     8%
Info:      Total DFFs:     22076/83640    26%
seed 1: clk 60.15 MHz against 72.00 MHz
seed 2: clk 64.19 MHz against 72.00 MHz
seed 1: TRELLIS_COMB 36917 of 83640
```

The first routed run of 6432158 failed at 49.88 MHz. Its path started at
the engine's shared sig[0] register, crossed 4.7 ns of routing to lane 12,
and went through two chained compares and the move subtract of s10. Each
lane now has its own copy, which Yosys merged back into one until the
registers were marked keep in 9092c89, and the compares run side by side.
Seed 1 then fails in the whole-group sign hiding tree, on the group's last
nonzero position fanned out to the masks of the lanes:

```
Info:    routing  4.48  4.94 Net last_s[3][9] (47,18) -> (104,18)
Info:                          Sink whole_eighth_s15[0]_TRELLIS_FF_Q_49.DI
Info: 3.93 ns logic, 12.70 ns routing
```

Seed 2 fails inside lane 10, from lmax through the decision and the move
operand select to the move subtract in s10, with 3.51 ns of logic and
12.06 ns of routing. That subtract is new in s10. Moving it to s11 would
cost about 110 flops a lane for the operands it reads.

## Queue overflow under a held head

With lvl_ready held low for 256 cycles and the input never idle, the unit
testbench stopped on the assertion "output queue overflow". The input took
a beat while the queue held 6 entries, counting the 25 slots in s0 to s24
and the beat itself, but not the fix-up and commit slots that follow a TU's
last beat without asking for room. These 28 slots can all write while the
head is held, so the queue now admits a beat only at 4 entries or fewer. A
testbench build with the old credit (QUEUE_SLOTS=26) is kept as a planted
fault and overflows on the same run. Level writes still carry the TU's size
and scan in lvl_record bits 47:46 and 44:43.

## Not met or not checked

The target of 20,000 LUT-equivalents and 16,000 flops per engine is not
met. The sixteen lanes alone are 22,384 LUT-equivalents, of which 3,456 are
the 48 rate files of three lookups per lane and about 7,800 the lane
adders. With this lane structure the engine cannot reach 20,000, and two
engines of this size beside the other units do not fit the device either.
The 72 MHz target is not met, at 60.15 and 64.19 MHz on seeds 1 and 2
with router2. Hold was not reported separately. No full image was
synthesized with the smaller engine.

The top-level testbench (`make -C tests/top check`) was run at commit
f1e750c. Ten scenarios pass, stall_256 among them with 700 exact records on
each candidate, and trace stays a known miss in the SDRAM model, as listed
in tests/top/known_misses.txt.

Computing the third rate index after the decision was tried and not kept.
It saved 7 LUT-equivalents a lane and moved the last lookup past s10,
which raises the minimum drain to 10 cycles.

## Next steps

* Hold the sign hiding offers of s15 to s18 in a ring (2,880 flops for
  about 960 LUT-equivalents), if the flops become the tighter limit.
* Narrow the lane's candidate and move arithmetic further by carrying the
  level as lmax and a flag, which removes the decrement of every lane.
* A region per lane next to its three multipliers, as the timing record
  proposes, which the smaller engine makes easier to place.
* Reconsider the lane count or the rate lookups against the plan: 16 lanes
  with three lookups each cannot meet 15,000 or 20,000 LUTs in this
  structure.

## Second reduction

The first reduction left the engine at 34,229 LUT-equivalents, two and a
quarter times the plan, and the image 1.3 times the device. The lanes were
22,384 of it, and within a lane the three rate lookups (36 DPR16X4 and
four adders), the AND gates of the 5 x 13 partial products, the muxes in
front of the move subtractors and the gates in front of the third lookup's
adds were the largest parts. Each step below was checked with
`make -C tests/engine check` (70,383 passed, 0 failed after each).

| Commit | Change | Lane LUTs | Engine LUTs |
|---|---|---|---|
| 9092c89 | start | 1,399 | 34,229 |
| d802430 | R(lmax) and R(lmax - 1) from one DP16KD per lane, sig[1] and sign folded into the words | 1,164 | |
| 2817b60 | output queue in eight block RAM tiles, fetched a beat ahead | | |
| bb5cbf9 | gates and sign flips inside the carry cells (rdoq_gated_add, rdoq_flip_add) | 1,106 | 28,667 |
| bfc6636 | third lookup from a block RAM shared by two lanes | 996 | |
| 6a644d4 | last select of each move operand inside the subtractor (rdoq_select_sub), move up from zero through the third lookup | 901 | 25,464 |
| b8338bf, ae1fa4b | decision compares side by side, moves a stage later, lmax flags a stage earlier | 905 | 25,430 |

The fused adders rely on the CCU2C's two LUTs: with D high the four-input
LUT gives the propagate and its low four bits, read as a two-input LUT on A
and B, give the generate. Yosys maps an adder with C and D unused, so a
select or gate in front of it costs a LUT per bit. The FPGA views place it
in the carry cell, and `make -C tests/engine fused` proves each view equal
to its ASIC view against Yosys's own CCU2C model (five widths), with a view
holding one wrong table bit seen to fail.

The out-of-context runs used `make -j2 -C flow/ooc UNIT=engine SEEDS="1 2"
ROUTER=router2 report` (`--placer static`, 72 MHz):

| Commit | Seed 1 | Seed 2 | Limiting path |
|---|---|---|---|
| 9092c89 | 60.15 | 64.19 | whole-group sign hiding mask, lane move subtract |
| bb5cbf9 | 68.51 | 66.79 | lane s10: decision into the move subtractor |
| 6a644d4 | 68.06 | 66.41 | lane s10: chained compares, decision, select into the subtractor |
| b8338bf | 68.93 | 75.18 | lane s10: lmax equality trees into the decision |
| ae1fa4b | 72.64 | 77.22 | table copy: shadow RAM output through rate_base into the table words |
| de01e21 | 69.45 | not finished | truncated tree: candidate position through the offer masks into the first compare |
| 47b5055 | 64.14 | not finished | whole-group tree: last nonzero position through the offer masks into the first compare |
| bbd456f | 77.36 | 68.02 | seed 1: lane down move through the offer compare into the masked whole-group leaf; seed 2: lane 0 decision compares into the J* select |

```
seed 1: clk 72.64 MHz against 72.00 MHz
seed 2: clk 77.22 MHz against 72.00 MHz
seed 1: DP16KD 33 of 208
seed 1: TRELLIS_COMB 27836 of 83640
seed 1: TRELLIS_FF 21401 of 83640
```

Both seeds now meet the engine's out-of-context target. Seed 1 has 0.14 ns
to spare, on the table copy, which runs only while the pipeline is drained.
Hold was not reported separately.

The engine holds 33 EBR against the plan's 4: 16 lane table RAMs, 8 shared
third-lookup RAMs, 8 output queue tiles and the shadow tables. It is still
25,430 LUT-equivalents against the plan's 15,000, so the image is not yet
shown to fit; the full-image figures are in the README. Taking the output
queue into the level buffer (a credit instead of lvl_ready) would save its
8 tiles and about 300 LUTs per engine and is not done.

After packing, the engine of ae1fa4b is 27,836 TRELLIS_COMB against 25,430
LUT4 before packing. The 2,406 more are carry cells that nextpnr adds: a
registered adder of 8 to 32 bits packed alone comes to 4 TRELLIS_COMB more
than its CCU2C cells whatever its carry-in and carry-out, and the engine's
netlist has 582 carry chains (26 in each lane, 160 in the group stage). So
every adder, compare or counter that is kept as its own chain costs 4 LUT
cells of the device beyond its width. The four table addresses of a lane
(a 17-bit subtraction and a priority encoder each) come to 131
LUT-equivalents and 16 packed cells more, 147 in all, measured by
replacing them with a stand-in function in a lane synthesized alone; they
are the largest item of the lane that is not arithmetic of the
specification.

Two later changes moved the limiting path from the lanes into the sign
hiding trees. Carrying the levels in flops (de01e21) and the shift select
left seed 1 at 69.45 MHz on the truncated tree's masks, and with those
masked offers registered (47b5055) seed 1 fell to 64.14 MHz on the
whole-group tree's masks. With both trees starting from registered leaves
(bbd456f) seed 1 reaches 77.36 MHz. Seed 2 of that commit took router2
about 70 minutes and ends at 68.02 MHz, inside lane 0, from the candidate
cost through the decision compares into the select of J*, with 11.70 ns of
its 14.70 ns in routing:

```
seed 1: Info: Max frequency for clock 'clk': 77.36 MHz (PASS at 72.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 68.02 MHz (FAIL at 72.00 MHz)
```

So the target is met on one seed of two. The same lane path was 13.30 ns
on seed 2 of b8338bf; how far the placer spreads one lane decides it. The
runs of de01e21 and 47b5055 were stopped once seed 1 had failed.

## Carry chain ends

The four packed cells that every chain cost came from nextpnr's packer,
read in its source: it puts a whole carry cell before a chain whose first
carry in is connected to anything, a constant included, so that the carry
from the cell to the west cannot enter, and another after a chain whose
last carry out is connected, even to a net that nothing reads. Yosys's map
connects both ends of every chain. A 16-bit registered adder and a 16-bit
compare packed to 43 cells; opening the unused carry out gave 41, and
opening both constant carry ins as well gave 37 (an opened carry in is only
safe where the first half cell ignores it, which the library's map does not
give).

The project's map (`flow/yosys/carry_map.v`) starts each chain with a half
cell whose propagate is low and whose generate is the carry in, and
`scripts/carry_ends.py` opens the carry ins that such a half cell makes
safe and every carry out that nothing reads. The engine's fused adders use
the same start through `rdoq_carry_chain`. A chain then costs its width plus
one half cell, against its width plus four cells before. The map is proved
equal to Yosys's own on nine cases (`make -C tests/carry check`), and the
fused views are proved again (`make -C tests/engine fused`), each with a
planted LUT bit seen to fail.

In the same stop the engine lost the output queue's head register and its
267-bit select (the RAM's read data holds), the zeroing of the level writes
(a cleared register instead) and three more selects that went into carry
cells: the diagonal order of the last position sums (`rdoq_select_add`),
the coefficient's magnitude (`rdoq_magnitude`, the sign as carry in) and
the base of each move, which is the decision's J* wherever the new level is
a candidate. Each step was checked with `make -C tests/engine check`
(70,383 passed, 0 failed).

| Commit | Change | LUT4 | CCU2C | LUT-equivalents | Packed cells |
|---|---|---|---|---|---|
| bbd456f | start | 13,616 | 5,104 | 24,490 | 26,942 |
| b2192b4 | carry map, ends left connected | 13,531 | 5,687 | 25,571 | 28,133 |
| b2192b4 | carry map, ends opened | 13,531 | 5,687 | 25,571 | 25,645 |
| 60c896e | queue head, write zeroing, fused selects, move bases | 11,738 | 5,709 | 23,822 | 23,824 |

Packed cells are TRELLIS_COMB from `nextpnr-ecp5 --pack-only` on the
engine alone; each row keeps the 111 DPR16X4 and 33 DP16KD. The engine of
60c896e has 24,881 flops. Out of context, `make -j2 -C flow/ooc UNIT=engine
RUN=engine-60c SEEDS="1 2" ROUTER=router2 report`:

```
seed 1: clk 73.28 MHz against 72.00 MHz
seed 2: clk 76.06 MHz against 72.00 MHz
```

Both seeds meet 72 MHz. Seed 1's worst path is again inside a lane, from
cost_high_s9 through 5.75 ns of routing into the decision's compare chain.
Commit f18dda9 after it renames signals only and was not placed again.

## Third reduction

The full image packed to 74,280 LUT cells of 83,640 and did not route, and
the two engines were 48,830 of its 74,888 LUT-equivalents. The bar is 80%
of the LUT cells, so that each engine can later grow by a tenth for the
quantization matrices. The engine alone was 23,810 packed cells and 24,881
flops at b33560d.

### Where the area was

With the hierarchy kept, the engine's own logic (outside the lanes) was
5,049 LUT4, 1,721 CCU2C, 39 DPR16X4 and 12,917 flops, and each lane 397
LUT4 and 150 CCU2C locally plus 94 CCU2C in its fused adders. Flattened as
the image is, the tables keep 308 of their 3,015 flops, because only the
entries that the working registers read survive. Within the flattened
netlist, each cell is counted under the register that its name leads to
(Yosys names a LUT after the flop its output reaches), which gives the
blocks below in LUT-equivalents and flops:

| Block | LUT-eq b33560d | LUT-eq now | Flops b33560d | Flops now |
|---|---|---|---|---|
| 16 lanes | 14,446 | 11,863 | 11,651 | 11,555 |
| whole-group sign hiding tree | 1,139 | 1,102 | 788 | 788 |
| truncated sign hiding tree | 1,105 | 1,015 | 713 | 713 |
| sign hiding offers, s13 to s18 | 662 | 634 | 3,585 | 3,520 |
| candidate tree | 795 | 795 | 461 | 461 |
| TU end, product by M, record | 802 | 800 | 357 | 243 |
| input CRC and its ring | 699 | 694 | 21 | 21 |
| last position files | 610 | 618 | 1 | 1 |
| write path and write adders | 611 | 609 | 268 | 268 |
| group statistics and level sum | 587 | 330 | 426 | 436 |
| prefix sums, s12 to s14 | 552 | 552 | 1,206 | 1,206 |
| last position sums, s9 and s10 | 435 | 439 | 444 | 444 |
| output queue | 118 | 388 | 24 | 559 |
| tables | 381 | 384 | 308 | 306 |
| levels carried, s12 to s23 | 0 | 0 | 3,052 | 3,040 |
| everything else | 866 | 957 | 1,576 | 1,530 |
| total | 23,808 | 21,180 | 24,881 | 25,091 |

The lanes were the place to cut. One lane alone was 398 LUT4, 241 CCU2C
and 728 flops (880 LUT-equivalents). Its four table addresses took about
200, each a 17-bit add and a priority encoder of its own. The compares of
lmax against 1, 2 and 32 sat on carry chains, R(lmax - 1) + wd - wg became a
row of LUT adders ahead of one chain, the shift select built a saturation
that the first-release scales never reach, and the decision decremented
lmax for every lane.

### Changes

| Step | Change | LUT4 | CCU2C | DPR16X4 | Flops | LUT-eq | Packed |
|---|---|---|---|---|---|---|---|
| start | b33560d | 11,726 | 5,708 | 111 | 24,881 | 23,808 | 23,810 |
| 1 | lane: P1 below 2^32 so no saturation of u or lmax, compares as bit tests, R(lmax - 1) + wd in a chain of its own, table addresses from one priority encoder | 11,137 | 4,978 | 111 | 25,377 | 21,759 | 21,761 |
| 2 | output stage of the queue, nonzero and level-one flags from the lane, lmax in 14 bits | 11,223 | 4,981 | 111 | 25,816 | 21,851 | 21,853 |
| 3 | trace level sum of the low 12 bits in chains | 10,952 | 5,045 | 111 | 25,808 | 21,708 | 21,710 |
| 4 | level as lmax and a flag for lmax - 1 | 10,726 | 4,927 | 111 | 25,782 | 21,246 | 21,248 |
| 5 | sig[0] and sig[1] from slots behind, R(lmax) read a cycle later, TU end in one register, one flag less per offer | 10,660 | 4,927 | 111 | 25,091 | 21,180 | 21,182 |

Packed is TRELLIS_COMB from `nextpnr-ecp5 --pack-only` on the engine alone.
Every row keeps 48 MULT18X18D and 33 DP16KD. One lane alone is now 363
LUT4, 187 CCU2C and 723 flops (737 LUT-equivalents). The engine is 2,628
packed cells (11%) smaller. Its flops are 210 more, because the output
stage of step 2 holds two beats of 267 bits, and the other steps took 324
out.

Step 1 carries the priority encoder's result (the top bit of lmax, whether
it is alone above bit 3, whether lmax is 32 or more) from s5 to s9, 30
flops a lane, so that the third lookup's addresses need no encoder of their
own. Step 4 lets the write adder, the parity and the level sum take the one
off, and the flag rides in bit 14 of the carried level word, which lmax no
longer uses. Step 5 rests on the two idle slots that follow every TU with
its context. Its first version read sig[0] in s10 three slots behind, and
38 checks failed on TUs whose successor started right after the two idle
slots (`cycle 29301: tu 64469 group 0 lane 5 level 0, expected 1`). sig[0]
is now taken one slot behind and used one slot later. Two assertions now check the
rule: the slots in s6 and s7 carry the TU number of a group in s8, and no TU
end sits in s21 or s22 while another passes s20. A build with one idle slot
after each TU (the gap set to 1) stops on the first, and with the first
disabled on the second:

```
%Error: rdoq_engine.sv:311: Assertion failed in TOP.rdoq_engine: tu values read from another tu's slot
%Error: rdoq_engine.sv:943: Assertion failed in TOP.rdoq_engine: tu end overwritten before s23
```

Narrowing wd to 9 bits, so that 2w + wd needs no adder, was synthesized
and saved 2 LUT-equivalents a lane, because Yosys still builds the add as a
chain, so it was not kept. Giving the up and down moves J* as their only
subtrahend would remove the two selects ahead of each subtractor, but by
count its two extra chains a lane (2w - wd - wg and 2w + 2wd - wg) cost
more than the selects, so it was not built.

### Output queue ready path

lvl_valid and lvl_commit came from the queue RAM's read data, the level
buffer's lvl_ready depended on lvl_commit, and the pop drove the RAM's read
enable and address counter in the same cycle. The queue now ends in three
slots: the RAM's read data, a next register and a head register. The head
drives every lvl_* output, and a beat is fetched only while the three slots
are not all full, which registers alone decide. lvl_ready reaches the
enables of the head and next registers and the queue count, and nothing of
the RAM. The count covers the RAM and the output stage and keeps its limit
of 4, so the RAM is never written while full or at the address being read,
and the overflow assertion checks that bound. The testbench build with a
credit of 26 slots still overflows under the 256-cycle hold. A beat leaves
one cycle later than before, so the commit latency is 30 cycles (29
before), and a rate run of 1,500 TUs took 34,120 cycles against 34,119 with
the worst gap before a TU still 2. The stage costs about 270 LUT-equivalents
and 534 flops.

### Timing

Out of context, `make -j2 -C flow/ooc UNIT=engine RUN=final SEEDS="1 2"
ROUTER=router2 report` (`--placer static`, 72 MHz), on the netlist of step
5, which the final RTL with its assertions gives cell for cell:

```
seed 1: clk 74.09 MHz against 72.00 MHz
seed 2: clk 76.27 MHz against 72.00 MHz
seed 1: TRELLIS_COMB 21182 of 83640
seed 1: TRELLIS_FF 25091 of 83640
```

Both seeds meet 72 MHz, against 73.28 and 76.06 before. Both limiting paths
are again inside a lane, from its J(0) register through the decision's
compares into the select of J* (2.54 ns of logic and 10.96 ns of routing on
seed 1, 2.61 and 10.50 on seed 2). That register now also feeds the down
move's subtractor in s10.

A copy of the final RTL with two signals renamed mapped to 10,651 LUT4
instead of 10,660 and placed differently, and it failed seed 1:

```
seed 1: ERROR: Max frequency for clock 'clk': 69.42 MHz (FAIL at 72.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 80.58 MHz (PASS at 72.00 MHz)
```

Its limiting path is the same lane path, with 6.34 ns of routing on one
bit of J(0) to the next tile and 12.08 ns of routing in all, so the rename
was taken back. The margin at 72 MHz rests on the placement of single
lanes. Giving s10 its own copy of J(0) again (256 flops) would take the
down subtractor off that register. The out-of-context run leaves lvl_ready
unconstrained, so the path from the level buffer's ready into the head and
next registers is timed only in the full image.

### Checks

| State | `make -C tests/engine check` | `make -C tests/top check` |
|---|---|---|
| step 1 | 70,383 passed, 0 failed | not run |
| steps 2 and 3 | 70,898 passed, 0 failed | not run |
| step 4 | 70,898 passed, 0 failed | 12 passed, 0 failed (JOBS=3) |
| step 5, first version | 70,860 passed, 38 failed | not run |
| step 5 | 70,898 passed, 0 failed | 12 passed, 0 failed (JOBS=2) |
| renamed copy, with the assertions (not kept) | 70,898 passed, 0 failed | 12 passed, 0 failed (JOBS=1) |
| final, with the assertions | 70,898 passed, 0 failed | 12 passed, 0 failed (JOBS=3) |

The count rises from 70,383 because the number of register reads in a run
follows its cycle count, which the extra cycle of the queue changes. Every
planted fault of the unit testbench is still caught, the credit of 26 slots
among them, and the fused adders' 7 proofs pass with their planted fault
failing. In the top-level runs, full_rate_4x4 gives 400 exact TUs per
candidate and stall_256 700. Step 2 was not checked on its own, because the
run set up for it lacked its build folder, and was checked together with
step 3.

### Not met or not checked

The flops are 210 above the start, so the aim of fewer flops is missed,
because the output stage adds 534. The engine alone does not show that the
image meets 80%. With 2,628 cells less per engine and nothing else changed
the image would pack to about 69,000 LUT cells, 83% of the device, and no
full image was synthesized here. The path from lvl_commit through the level buffer's ready
into the head and next registers crosses two floorplan regions and is not
timed out of context. The quantization-matrix change must put back the
saturations of u and lmax with the full shifter.
