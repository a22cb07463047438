RDOQ engine
###########

The engine quantizes one 4x4 group per clock in sixteen lanes, one lane per
in-group scan position. Groups arrive in reverse scan order from the tile
buffer. Each lane quantizes its coefficient with three hard products, rates
the candidate levels and picks its level. The group stage then sums the lane
costs, decides group zeroing, finds the group's last position candidate and
decides sign hiding. A loop of one add and one compare carries the running
cost and the best last position from group to group. At the end of a TU the
group that holds the last position is truncated and its sign hiding decided
again while the next TU flows in behind it, and the TU is committed to the
level buffer with its result record. The algorithm and all formats are those
of the RDOQ subsystem specification and interface description. This page
gives the implementation.

Interfaces
==========

=============  ===  =====  ===================================================
Port           Dir  Width  Function
=============  ===  =====  ===================================================
clk            in   1      core clock
rst_n          in   1      core reset, asserted low asynchronously
grp_*          in          group beat (specification, Group beat)
grp_ready      out  1      beat accepted on a cycle with grp_valid high
lvl_valid      out  1      level write or commit
lvl_ready      in   1      level buffer ready, low holds the output queue
lvl_commit     out  1      beat is the commit and carries lvl_record
lvl_index      out  6      group index of a level write
lvl_levels     out  256    16 signed levels in in-group scan order
lvl_record     out  64     result record of a commit, and the TU's size and
                           scan in descriptor positions on a level write,
                           whose other bits carry no meaning
trc_valid      out  1      one pulse per trace record, no back-pressure
trc_data       out  64     trace record
rb_*                       register bus, engine offsets 0x000 to 0x7FF
=============  ===  =====  ===================================================

The record's order bit is always 0 here. The packer sets it when it chooses
the output order.

While a commit is pending, grp_ready looks at grp_first and grp_lost of the
offered beat, so that the commit waits for a TU start and not for a lost
report. grp_ready never depends on grp_valid.

Parameters are ENGINE_ID (the trace record's engine bit), DRAIN_CYCLES
(see `Table banks`_), which must stay at 8 or more, and QUEUE_SLOTS (see
`Pipeline`_), which must stay at 28 and is lowered only by a testbench
build.

Registers
=========

===========  ======================================================
Offset       Behaviour in the engine
===========  ======================================================
0x000        write: bit 0 set marks a commit pending, read: bits 1:0
             epoch, bit 8 pending
0x100-0x159  shadow luma table entries 0 to 89, bits 15:0
0x180-0x1D9  shadow chroma table entries 0 to 89, bits 15:0
other        acknowledged after 16 cycles, read data 0xBAD0_ADD5
===========  ======================================================

Mapped registers are acknowledged in the cycle after the request. A write
to the shadow tables is not seen by any TU until a commit.

Pipeline
========

The pipeline has no enable. The input takes a beat only while the 32-entry
output queue holds at most 4 beats, so no stage ever has to hold. While the
head is held, every slot that can still write must find room: the 25 slots
in s0 to s24, the beat being taken and the two slots that follow a TU's
last beat without a check of the queue, 28 in all (QUEUE_SLOTS). The queue
is a 32 x 267 block RAM (a commit keeps its record in the low bits of the
levels, and the levels above it are left as they were) followed by an output
stage of three slots: the RAM's read data, the next beat and the head, the
last two in flops. lvl_valid, lvl_commit, lvl_index, lvl_levels and
lvl_record all come from the head register. A beat is fetched from the RAM
whenever the three slots are not all full, which registers alone decide, so
lvl_ready reaches only the enables of the head and next registers and the
queue count, and never the RAM's enable or address. The count of 4 covers the
RAM and the output stage together, so the RAM is never written while full
nor at the address being read. A level write carries the TU's size and scan
in lvl_record bits 47:46 and 44:43, which the beat holds in its top four bits
on a level write, and the level buffer reads lvl_levels only on a level
write. With lvl_ready high one beat a cycle leaves and the input never waits
for the queue.

======  ===========================================================================
Stage   Work
======  ===========================================================================
s0      beat register, descriptor, QP decode and scale held from the TU's first
        beat, damage flag accumulated over the TU
s1      magnitude and scale into the input registers of P1 (a * s), input CRC
s2      P1 output register, y
s3      shift by Q - 8 in steps of three bits, u
s4      lmax, f, dlt
s5      5 x 13 multiplicand, octave of lmax, table addresses of lmax and
        lmax - 1, working registers of the TU loaded from the active bank
s6      partial sums of g, address of lmax - 1 into the lane's table RAM
s7      g saturated into the input registers of P2 (w * gs) and P3 (w * dlt),
        R(lmax - 1) read, address of lmax into the table RAM
s8      P2 and P3 output registers, R(lmax - 1) registered, R(lmax) read
s9      candidate costs J(lmax) and J(lmax - 1), distortion steps 2w - wd and
        2w + wd, last position rates of the group's four columns and four rows
s10     lane decision, l* as lmax or zero and a flag for lmax - 1, J*, table
        addresses of lmax + 1 and lmax - 2,
        last position sums of the group's 16 positions
s11     JL, known parts of the moves, third lookup address (R(lmax + 1) or
        R(lmax - 2))
s12     first and last nonzero, counts, parities, sums within quads, level
        flags, costs of the up and down moves with the third lookup
s13     prefix sums across quads, level sum
s14     EG of every lane, group sum, sign hiding offer of each lane and its
        whole-group mask, level sum less the lanes at lmax - 1
s15     zeroing and group cost, candidate minimum and whole-group sign hiding
        over lane pairs
s16     both trees over quarters
s17     both trees over halves
s18     group candidate, whole-group sign hiding decided
s19     E, loop inputs, trace record, whole-group sign hiding as applied to
        the group, offers masked at the group's candidate
s20     loop result, truncated sign hiding over lane pairs
s21     sign hiding sum since the best moved, truncated sign hiding over
        quarters
s22     truncated sign hiding over halves
s23     truncated sign hiding decided, K's move and position kept, TU
        decision carried, levels carried from s11
s24     K's levels kept, TU cost, level write of a group or fix-up write, slot
        to the output queue
s25-26  constant product and record
======  ===========================================================================

The trees that gather the 16 lanes (the candidate minimum and both sign
hiding decisions) resolve one compare level a stage, because the lanes are
spread over the device and each hop between them costs several nanoseconds
of routing.

After the last group of a TU the input takes no beat for two cycles. These
two empty slots travel down the pipeline behind the last group. The first
carries the fix-up write of K's group, built in s23 from the registers kept
there, and the second carries the commit, whose record is ready when the
slot reaches s24. The level write of a group and the fix-up write go
through the same adder per lane in s23, which forms the signed level with
its sign hiding step in one add (-(l + d) is ~l + 1 - d). The next TU's groups follow directly, so the fix-up of one
TU overlaps the group stage of the next and the level port sees each TU as
its group writes, one fix-up write and the commit, in that order.

The latency from the cycle in which a TU's last group is accepted to the
cycle in which its commit is on the level port is 30 cycles when the queue
is empty.

The levels are carried from s11 to s23 in 3,072 flops rather than in a
64-cell distributed RAM ring, because the image is short of LUTs and not of
flops. Other values that are only carried from stage to stage are kept in
distributed RAM rather than in registers where that is the smaller. A ring
(rdoq_engine_delay) is written every cycle at a free-running address and
read DELAY slots behind it, so it returns exactly what a chain of DELAY
registers would. Per-TU values are written by TU number, a 4-bit count of
TU starts that every slot carries. A TU takes at least three slots, so at
most nine numbers are in flight between s1 and s25 and 16 entries never
wrap onto a live TU.

=====================  =======  ===========  ==============================
Store                  Width    Written      Read
=====================  =======  ===========  ==============================
CRC ring               16       s1           s19 (trace)
trace context          18       s1           s19 (tag, epoch)
record context         18+23    s1           s25 (tag, epoch, count, size,
                                             damage, QP / 6)
output context         8        s1           s24 (size, scan, lost, QP mod 6)
group flags            49       s5           s14 (csbf0, csbf1, their gap)
TU flags               32       s5           s20 (cbf0, cbf1)
=====================  =======  ===========  ==============================

Only group and lost slots write the per-TU stores, so the idle slots
behind a TU never write tables that a commit has changed into the entry of
a TU still in flight.

Two idle slots follow every TU and carry its context, so a value that only
changes from TU to TU can be read from a register up to two slots behind
the group that uses it. The last position rates take sig[1] from the
working registers of s6 rather than s8, and the lanes take sig[0] from s7
into one register of J(0) that serves both s9 and s10. The TU end keeps its
coded cost, uncoded cost and decision in one register from s21 until it
reaches s23, since TU ends are at least three slots apart. Two assertions in
the RTL check these rules (the TU number of the two slots behind a group in
s8, and no TU end in s21 or s22 while another passes s20), and a testbench
build with one idle slot after each TU shows each of them firing.

Lane arithmetic
===============

The three products are MULT18X18D cells instantiated through
rdoq_lane_product, with their input and output registers in the cell. The
FPGA view instantiates the cell so that the flat weight of 256 does not fold
P2 and P3 into shifts. Every operand is an unsigned value of at most 17 bits,
zero-extended to 18. The ASIC view is a behavioural two-stage product.

The shift by Q - 8 = 8 + t, with t = 3 + QP / 6 - log2(N / 4) from 0 to 11,
is split between the scale and the lane. The engine registers the TU's
scale shifted left by 2 - t mod 3, at most 104,856, and the lane takes P1
bits 31:10 shifted right by 3 * (t / 3), a four-way select instead of a
shifter of twelve. This holds for scales below 2^15, which every
first-release scale is. P1 is then at most 32,768 x 104,856, below 2^32, so
u stays below 2^22 and lmax at most 13,107. Neither saturation can be
reached, the lane builds neither, and lmax bit 14 is zero. The
quantization-matrix scales of up to 17 bits need the lane's full shifter
back, about 30 LUTs a lane, and both saturations, 14 LUTs more.

=========  =========  ========================================================
Signal     Width      Note
=========  =========  ========================================================
a          16         magnitude, 32768 for -32768
y          33         a * s, held in P1 as a * s << (2 - t mod 3)
u          23         bit 22 zero for first-release scales
lmax       15         (u + 128) >> 8, bit 14 zero for first-release scales
f          9 signed   the low byte of u, sign-extended
g          18         5 x 13 product as five shifted partial products
wg, wd     17, 10     P2 bits 24:8, P3 bits 17:8
J, JL      20 signed  lane costs and last position values
moves      20 signed  up and down move costs
EG, GC, E  24 signed  group values
T, J       30 signed  loop value and TU cost
=========  =========  ========================================================

The widths hold the flat weight of 256 and table entries of up to 65,535
(WG_WIDTH to TU_WIDTH in rdoq_engine_pkg). A lane cost then lies between
-131,071 and 262,906, a move cost within 393,977 of zero and E within
3,276,766, so 20 and 24 bits hold them with a bit to spare. A TU of 64
groups keeps T and the TU cost within 2^28. The in-group sums are one bit
wider than the lane costs over four lanes and two bits over eight. A 16-bit
weight, as the quantization matrices need, widens wg and wd to the
specification's 25 and 18 bits and the costs to 27, 31 and 37 bits.

The four table addresses of a lane share one priority encoder on lmax,
formed in s4 and carried to s9 with two flags (octave_t in rdoq_engine_pkg).
From lmax = 32 up, every level from lmax - 2 to lmax + 1 escapes, and
floor(log2(l - 8)) is the top bit of lmax, or one less where lmax has no
other bit set above bit 3 and its low four bits are below 8 less the
offset. Below 32 each address is a table of the five low bits of lmax.

The decision leaves the level as lmax or zero with a flag for lmax - 1, so
the lane has no decrement. The flag travels in bit 14 of the carried level
word, which lmax never uses, and the engine takes the one off where the
level is used: in the parity, in the trace's level sum (the count of
flagged lanes is subtracted a stage after the sum) and in the write adder,
whose step absorbs it with the sign and the sign hiding move. The lane gives
the engine a nonzero flag and a level-one flag from the decision, so the
engine compares no level with zero or one.

Each lane reads R(l) = sig[1] + sign + lvl(l) whole, with R(0) = sig[0],
from a 64 x 18 table RAM of its own (word l up to 8, and word 16 plus the
escape octave above it). Port a reads R(lmax) and port b R(lmax - 1), so
J(lmax) is one subtraction and J(lmax - 1) two. Port a reads a cycle after
port b, so that R(lmax) meets wg in s8 straight from the RAM. The third
lookup reads the same words from a RAM that two lanes share, one port each.

Each lane registers J(0) = sig[0] from the TU's working registers in s9,
so that the decision starts from a register inside the lane rather than
from one shared by all sixteen. The three compares of the decision run side
by side. The moves are formed in s11 from registered operands, as the
difference of two candidate costs wherever the new level is also a
candidate (for example J(lmax) - J(lmax - 1) for the up move from
lmax - 1), and otherwise as a distortion step less R of the present level,
to which the third lookup is added in s12. The move up from an lmax of 0
takes the second form too, since the lane's RAM holds R(0) and the third
lookup reads R(1). A move that is not allowed leaves its value unused, so
no case is built for it.

Four adders have an FPGA view that places a select in the carry cell's own
LUT, which synthesis would otherwise leave as a LUT ahead of the adder:
rdoq_gated_add (a + (enable ? b : 0)) for the partial products of g and
the third lookup's add, and with the enable high wherever synthesis would
otherwise merge a sum of three or four terms into LUT adders (R(lmax - 1) +
wd and the trace's level sum), rdoq_flip_add (a + (invert ? ~b : b)) for the
level write, rdoq_select_sub ((select ? a1 : a0) - b) for the moves, and
rdoq_select_add (a + (select ? b1 : b0)) for the last position value, whose
select takes the diagonal scan's order of the sixteen position sums. The
four share rdoq_carry_chain, whose first half cell gives the carry in with
its propagate low, so that nextpnr adds no cell of its own at either end of
the chain. Each FPGA view is proved equal to its ASIC view against the
synthesis library's model of the carry cell, with the carry into the first
cell left free (make -C tests/engine fused), and a view with one wrong
table bit is seen to fail the proof.

Group stage
===========

EG(j), the prefix sum of J* over lanes below j plus JL(j), is formed over
three stages with at most two adder levels in each. The zeroing compare
takes the group sum in s15 against csbf[0] - csbf[1], read from the group
flags of the TU. The candidate minimum is a tree of 15 compares over
lanes with a nonzero level, in which the lower lane wins a tie, spread over
s15 to s18, and E = EGmin - GC follows in s19.

Sign hiding is decided twice for every group. Each lane offers its best
move, the down move winning a tie. The whole-group decision masks the
lanes above the group's last nonzero level and applies the last-lane rules
to that lane. The truncated decision does the same at the group's own
candidate position, which is where K falls if this group becomes K's group.
Below the mask position the two decisions see the same lane moves, so both
are trees of 15 compares over the same offers. The lane at the mask
position holds a nonzero level wherever a decision is used, and there the
last-lane rules only forbid a level of 1 to move down, so each offer carries
the inside rules and a level-one flag. The whole-group result goes
into the level write of the group. The truncated result is kept with the
group's levels, cut at its candidate position as they are kept, when the
group becomes the best, and becomes the fix-up. A zeroed group and the
fix-up of a TU that is not coded clear the level write register rather than
going through the write adders with zero levels.

The candidate position leaves the candidate tree in s18, so the truncated
decision masks the offers in a stage of its own and decides in s23. A last
group that becomes the best in s23 gives its truncated move to the TU cost
in the same cycle, straight from the tree.

The truncated decision cannot be left to the two idle slots and the whole
tree. K's group is known only when the TU's last group passes s19, by which
time the idle slots behind it are already past the tree in s15 to s18, and
the fix-up write must reach the level port before the next TU's writes.

Loop
====

The loop keeps T = VB + R, the best value plus the running sum of group
costs after the current group. A group with a candidate replaces the best
when it has no best yet or when E <= T, which is the specification's
V <= VB. T then becomes EGmin, the group's E + GC, and otherwise T + GC. The
compare and the add run side by side from registered E, EGmin and GC, so
the loop holds one 30-bit add, one 30-bit compare and a select. At the end
of the TU the coded cost is JC = T + cbf[1]. A second register sums the
whole-group sign hiding changes of the groups processed since the best last
moved. Groups above K's group are dropped, so their changes never count.

Table banks
===========

The shadow bank is a 256 x 16 block RAM at the register offsets' low eight
bits, so register writes and reads go straight to it. After reset a
sequencer writes the model's default tables into it over 256 cycles, from
rdoq_engine_defaults.svh. That include is generated from the model's
default_tables() by tests/engine/gen_defaults.cpp, and make -C tests/engine
check fails when it no longer matches the model.

The active bank holds all 90 entries of both components in the RTL, of
which synthesis keeps the eight per component that the working registers
read (sig, sign, level[0], csbf and cbf) in 256 flops. The rates R(l) of
both components are held in the lanes' table RAMs, 16 of them for the
first two lookups and 8 shared ones for the third, all with the same
contents and written together through port a. The last position entries
are held in two last position files of four 32-word lanes, read in s9 at
the group's column and row. The working registers of a TU are loaded from
the active bank in s5.

A commit waits for a TU start. When a commit is pending and the beat offered
at the input is the first group of a TU, the input holds it for
DRAIN_CYCLES cycles while the stages up to s10 empty. The epoch then steps,
the pending bit clears and the sequencer copies the 180 entries from the
shadow RAM into the active bank, the table RAMs and the last position
files, one a cycle. It reads each component's sign entry first, then sig[0],
sig[1], the level and the escape entries, so that the words it writes can
carry sig[1] + sign (and level[7] above 8) as they go. The sign entry also
writes word 15, which no level reads, so that every word of the table RAMs
is defined. The held TU goes in when the copy ends, even if another commit
was written meanwhile, so one TU start steps the epoch at most once. A lost
report does not apply a commit. The same copy loads the tables after reset.

A commit therefore leaves the input idle for 195 cycles before the TU that
takes it, against two cycles before any other TU. Register accesses to table
entries wait while the copy runs, and status and unmapped accesses do not.
Both ports of every table RAM are read in each group slot, so a second bank
could only be filled in the idle slots between TUs.

The last beat before a held TU is in s3 when the drain starts. It must pass
its working register load in s4 and present its third lookup address in
s10 before the active bank or the table RAMs change, so DRAIN_CYCLES must be
at least 8. An
assertion in the RTL checks that no group is in s0 to s10 while the tables
change, and a testbench build with a drain of 4 shows it firing.

Resources
=========

The figures are those of synth_ecp5 -nowidelut on the LFE5U-85F, from the
third reduction recorded in runs/engine-area.md with its out-of-context
timing.

==================  ========  ==========================================
Resource            Used      Note
==================  ========  ==========================================
LUT4, logic         10,660
LUT4, carry         9,854     4,927 CCU2C
LUT4, RAM and RAMW  666       111 TRELLIS_DPR16X4
LUT4 total          21,180    25% of the device
LUT cells packed    21,182    TRELLIS_COMB, nextpnr-ecp5 --pack-only
flops               25,091
MULT18X18D          48        three per lane
DP16KD              33        16 lane table RAMs, 8 shared third-lookup
                              RAMs, 8 output queue tiles, shadow tables
==================  ========  ==========================================

Of the 111 RAM cells, 64 are the last position files, 8 the CRC ring and 39
the per-TU stores. A lane synthesized alone takes 363 logic LUTs, 187
CCU2C and 723 flops, 737 LUTs in all, so the sixteen lanes hold about
11,900 of the LUTs. The output stage of the queue takes about 270 LUTs and
534 flops. Each carry chain starts with a half cell whose ends stay open,
so packing adds no cells to the chains.

The engine is still 1.4 times the plan's estimate of 15,000 LUTs, and it
holds 33 EBR against the plan's 4. The 24 table RAMs replace 576 RAM cells
of distributed rate files and their adders, and the 8 queue tiles 134 RAM
cells. With the EBR of both engines the image holds 184 of the device's 208
(the CI synthesis of the image), which leaves fewer than the 30 that the
specification's sizing of the quantization-matrix change takes, so that
change must first take the queue back out of block RAM or into the level
buffer. The same change must also widen the costs as given in
`Lane arithmetic`_.

Verification
============

The unit testbench drives the engine from a C++ harness linked with the
model. It feeds the model's mixed and edge stimuli and random TUs of every
size, scan, QP up to 63, component and sign hiding setting, lost reports
and damaged TUs, with random stalls on both sides. It writes shadow entries
while TUs are in flight, commits them, polls the status and reads entries
back. Every level of every group up to K's group, every record and every
trace record is compared with the model run on the tables of the record's
epoch. A TU that starts after a commit was seen applied must carry its
epoch. Runs without stalls bound the idle cycles before each TU. Two runs
reset the core in mid-traffic five times, drop what was in flight, read the
status and two default entries from the first cycle after the release, and
go on with the tables back at their defaults and epoch 0. Two runs hold
lvl_ready low for 256 cycles at a time, as the level buffer can, one of
them with the input never idle so that the pipeline is full when the head
stops.

The checks are each shown to fail on a planted fault: a changed expected
record, level, trace record, register value and lost count, a gap bound of
one cycle, a drain of 4 that trips the assertion, a queue credit of 26
slots (the count before the two slots after a TU were included) that
overflows the queue under the 256-cycle hold, and a changed default table.

.. code-block:: sh

   make -C tests/engine check
