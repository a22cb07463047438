RDOQ subsystem specification
############################

The subsystem quantizes HEVC transform coefficients with rate-distortion
optimization. Two engines, one for each candidate partition, receive
coefficient TUs over a 16-lane LVDS link, decide levels, costs and last
positions, and return them over a matching transmit link. The C++ model
under ``model/`` implements every rule on this page and is the reference for
every value that leaves the device. Where this page and the model disagree,
the disagreement is a defect in both until one is corrected.

Quantization
============

Operands
--------

Coefficients are 16-bit two's complement values at a bit depth of 8. A TU
has size N = 2^L with L from 2 to 5, a QP from 0 to 51 (a descriptor QP above
51 is used as 51), a component (luma or chroma), a scan and a sign hiding
enable.

Each position p of a TU is processed by one lane with three operands.

============  ======  =======================================================
Operand       Width   Value
============  ======  =======================================================
a             16      magnitude of the coefficient, 0 to 32768
s             17      quantization scale, ``scale[QP mod 6]`` in this release
w             16      distortion weight, Q8 (256 is 1.0), 256 in this release
============  ======  =======================================================

``scale`` is 26214, 23302, 20560, 18396, 16384, 14564 for QP mod 6 equal to
0 to 5. The shift is Q = 21 + floor(QP / 6) - L, from 16 to 27.

Lane arithmetic
---------------

All quantities are integers. ``>>`` is an arithmetic shift that rounds toward
minus infinity.

========  ======================================================  =========
Name      Definition                                              Width
========  ======================================================  =========
y         a * s (hard product P1)                                 33
u         min(y >> (Q - 8), 2^23 - 1), the level in Q8            23
lmax      min((u + 128) >> 8, 32767)                              15
f         u - 256 * lmax                                          9, signed
dlt       2 * f + 256                                             10
g         lmax * (256 * lmax + 2 * f) for lmax < 32, else 2^17-1  18
gs        min(g, 2^17 - 1)                                        17
wg        (w * gs) >> 8 (hard product P2)                         25
wd        (w * dlt) >> 8 (hard product P3)                        18
========  ======================================================  =========

``g`` is the distortion removed by coding ``lmax`` instead of zero, in Q8
units of the squared level. It is exact for levels below 32 and saturates
above. It is a 5 by 13 bit product built in logic. ``dlt`` is the
distortion added by stepping from ``lmax`` down to ``lmax - 1``. Weighted
distortion changes used below are:

====================  =========================
Step                  Weighted change
====================  =========================
lmax to lmax - 1      ``wd``
lmax to lmax + 1      ``2 * w - wd``
lmax - 1 to lmax      ``-wd``
lmax - 1 to lmax - 2  ``wd + 2 * w``
lmax to 0             ``wg``
lmax - 1 to 0         ``wg - wd``
====================  =========================

A move down to zero uses the last two rows, from lmax or from lmax - 1.
With the first-release scales the largest reachable level is 13,107
(32,768 x 26,214 at the smallest shift), so levels up to the 16-bit limit
need per-position scales.

Every cost on this page is a signed integer in Q8 units of the squared
quantized level at the TU's flat step, with the weighted distortion of the
uncoded TU as its zero.

Rate tables
-----------

Rates are context free. Each component has its own table, and every entry
is a 16-bit unsigned cost that already contains lambda. Firmware loads the
tables into a shadow bank and commits them (see `Table banks`_).

=============  =======  ==================================================
Entry          Count    Meaning
=============  =======  ==================================================
sig            2        significance flag 0 and 1
level          8        level 1 to 8, all bins but significance and sign
escape         15       level above 8, added to ``level[7]``
sign           1        sign bin
csbf           2        coded group flag 0 and 1
cbf            2        coded TU flag 0 and 1
last4          4        last position coordinate, 4x4 TU
last8          8        last position coordinate, 8x8 TU
last16         16       last position coordinate, 16x16 TU
last32         32       last position coordinate, 32x32 TU
=============  =======  ==================================================

The rate of a level is

* R(0) = sig[0],
* R(l) = sig[1] + lvl(l) + sign for l of 1 or more,

with lvl(l) = level[l - 1] for l up to 8 and
lvl(l) = level[7] + escape[floor(log2(l - 8))] above 8. The last position
(x, y) costs lastN[x] + lastN[y] for a TU of size N, for every scan.

Lambda enters only through these entries. At a bit depth of 8 the squared
error that one level step causes in the residual is Qstep^2 = 2^((QP-4)/3)
for every TU size, and the usual lambda is proportional to the same power of
two, so lambda in level units does not depend on QP. One table per component
therefore serves every QP of a slice, and a lambda change is a table commit.
The default tables hold 23 * bits, rounded half away from zero, for the bin
estimates listed in the model (23 is 0.09 level^2 per bit in Q8).

Lane decision
-------------

Each lane computes the cost of its candidates relative to leaving the
position at zero, for a position inside the coded part of the TU:

* J(0) = sig[0],
* J(lmax) = -wg + R(lmax) when lmax is 1 or more,
* J(lmax - 1) = -(wg - wd) + R(lmax - 1) when lmax is 2 or more.

The lane picks the level l* with the smallest cost, and the smaller level on
a tie. Its cost is J*. A lane with l* of 1 or more is a last position
candidate with JL = J* - sig[1] + lastN[x] + lastN[y], because the
significance flag of the last position is not coded. The level carries the
sign of the coefficient.

Group decision
--------------

Groups are 4x4. The TU's scan orders the groups over the group grid as it
orders positions inside a group, as in HEVC. Groups are processed in reverse
scan order, from the highest group index down to group 0, which holds the DC
position. Lane j of a group is
in-group scan position j. For each group g:

1. CG = sum of J* over the 16 lanes.
2. A group other than group 0 is zeroed if it has no nonzero l* or if
   csbf[0] <= CG + csbf[1]. A zeroed group has all levels zero and group
   cost GC = csbf[0]. A kept group has GC = CG + csbf[1]. Group 0 is never
   zeroed and has GC = CG.
3. In a kept group, each candidate lane j has
   E(j) = sum of J* over lanes 0 to j-1, plus JL(j), minus GC. The group's
   candidate is the smallest E(j), the lowest j on a tie.

The loop from group to group carries two values, the running sum R of GC
over the groups already processed (the higher ones) and the best last
position B with its value VB. For each group with a candidate, V = E - R,
and the group's candidate replaces the best when there is none yet or
V <= VB. Then R = R + GC. The comparison uses ``<=``, so the lower position
wins a tie.

TU decision
-----------

After group 0, R is the sum of GC over the TU. The coded cost is
JC = VB + R + cbf[1], and the uncoded cost is JZ = cbf[0]. The TU is coded
if a best position exists and JC < JZ. Otherwise every level is zero, the
last position is 0 and the cost is JZ.

A coded TU is truncated after its last position K: every level at a scan
position above K is zero. Groups above K's group are dropped whole.

Sign hiding
-----------

With sign hiding enabled, every kept group up to and including K's group is
examined after truncation. Let first and last be the lowest and highest
in-group scan positions with a nonzero level. The sign of the level at first
is hidden when last - first >= 4. The sum of the absolute levels of the group
must then be even for a positive sign and odd for a negative one. When the
parity is wrong, exactly one level is moved by one step, the one with the
smallest change of cost:

==================================  =======================================
Move                                Allowed when
==================================  =======================================
l to l + 1, l >= 1                  l < 32767
l to l - 1, l >= 1                  not (l = 1 and j is first or last)
0 to 1                              first < j < last and lmax <= 2
==================================  =======================================

The change of cost is the weighted distortion change from the table in
`Lane arithmetic`_ plus R(new) - R(old). For 0 to 1 the distortion change
is ``2 * w - wd`` when lmax is 0, ``-wg`` when lmax is 1 and ``-(wg - wd)``
when lmax is 2. A tie goes to the lowest j, and then to the downward move.
The moved level keeps the coefficient's sign, and a level moved up from a
zero coefficient is positive. The chosen change is added to
the TU cost.

Reported cost
-------------

The cost J of a coded TU is JC plus its sign hiding changes. The result
record reports it as a mantissa and an exponent,
``m = sat26((J * M[QP mod 6]) >> 12)`` and ``e = floor(QP / 6)``, with
M = 100, 127, 163, 203, 256, 324 and ``sat26`` saturating to 26-bit two's
complement. The value m * 4^e / 16 is the squared error in the residual
domain plus lambda times rate in the same unit, so costs of TUs of any size
and QP compare directly. M is 256 * 2^28 / scale^2 rounded, so the
conversion is a shift and a constant product with six values, which is built
in logic.

Order of processing
===================

The engine takes one group per cycle in reverse scan order and leaves at most
two idle cycles between TUs. The group stage decides levels, zeroing, the
group's last candidate and its sign hiding as if the group were kept whole.
At the end of the TU, K's group is truncated and its sign hiding is decided
again, while the next TU's first groups enter. The TU is then committed to
the level buffer whole.

Link
====

The word, block, descriptor and record formats are in the interface
description. This section gives the rules that both boards follow.

Transmitter
-----------

After its reset a transmitter sends a preamble of 8192 TRAIN words and a
marker. It then sends blocks, and TRAIN words when it has nothing to send.
At the first block boundary at which 12,000 words (100 us) of the interval
have been sent, it sends a burst of 64 TRAIN words and a marker. The
interval count starts at the word after each marker, the preamble's
included. Blocks are numbered per
candidate from 0 after a reset, with ``rst`` set in the first block of each
candidate, and the sequence number wraps from 65535 to 0. A TU may span any
number of blocks of its candidate. Tags are numbered per candidate from the
first TU after a reset, starting at 0, and wrap from 65535 to 0. The
transmitter increments its 3-bit restart epoch ``rep`` at every reset and
sends it in every header, so a receiver that misses the block carrying
``rst`` still sees the restart. When both
candidates have data, blocks alternate between them. A transmitter reset
abandons the rest of a TU that was partly sent.

Receive block check
-------------------

The receiver keeps for each candidate c an expected sequence number E(c),
an expected tag T(c), the restart epoch R(c) of its last header, the open TU
(if any) with its remaining word count, a resync flag, a missed flag, and the
payload-error bit of c's last trailer, which can also be unknown. Every
number starts unset, resync is set and the error bit is unknown. Words are
handled in order:

1. Outside a block, a word is a header if its sync matches, its CRC-8
   checks and its length is 1 to 256. Any other word outside a block is
   skipped. A word with the sync and a bad CRC is counted as a header error.
2. A header with ``rst`` set, or whose ``rep`` differs from R(c) when R(c)
   is set, starts candidate c afresh. An open TU of c is completed as
   damaged, T(c) is set to 0, the error bit becomes unknown and resync is
   set.
3. Otherwise, if the missed flag is set, or ``seq`` differs from E(c) and
   E(c) is set, the difference modulo 2^16 is counted as missing blocks (at
   least one when only the missed flag is set). An open TU of c is completed
   as damaged and resync is set.
4. If E(c) is set, the error bit is known, neither rule 2 nor rule 3 applied
   and ``perr`` differs from the error bit, a protocol error is counted.
5. R(c) becomes ``rep`` and the missed flag is cleared. If the block does
   not fit in the receiver's block store it is refused: it is skipped and
   counted as an overflow, its candidate's missed flag is set, and no other
   table changes. Otherwise the payload and trailer are stored and E(c)
   becomes ``seq`` + 1. A block whose payload word finds the store still
   full is refused at that word with the same outcome, and E(c) returns to
   its value before the header.
6. If the CRC-32 fails or ``err`` is set, the block is dropped and counted.
   An open TU of c is completed as damaged and resync is set. The error bit
   becomes 1 for ``err`` set with a good CRC, and unknown for a CRC
   failure. Otherwise it becomes ``err``.
7. Otherwise the payload is released. With resync set, the words before
   ``first`` are discarded, and the whole block when ``first`` is 0x1FF,
   in which case resync stays set. Without resync, words go to the open TU
   until it ends, and a word that follows a finished TU is a descriptor. A
   descriptor opens a TU of N * N / 4 coefficient words. A descriptor whose
   tag differs from T(c), when T(c) is set, first releases a lost report for
   tags T(c) to tag - 1. T(c) becomes tag + 1. When a TU without resync
   starts at an offset that differs from ``first``, a protocol error is
   counted and the words are used as they stand. A ``first`` that points
   where no TU starts is not an error by itself. Under resync a ``first`` at
   or beyond the block length is treated as 0x1FF.

When the receiver loses alignment it abandons any block in progress,
completes the open TU of each candidate as damaged, sets resync on both
candidates and makes both error bits unknown.

Words of an open TU leave as each block is released, so a TU that is later
cut has already delivered its first words. Completing a TU as damaged sends
zero coefficient words for the rest of it
and marks it damaged. A lost report holds at most 65,535 tags. The receiver
releases each candidate's TUs in arrival order.

Alignment and training
----------------------

The receiver trains each lane's input delay to the centre of the eye on
TRAIN words, then slips each lane to the nibble boundary of a marker and
delays the early lanes so that every lane's marker falls in the same word.
It accepts a skew between lanes of up to two bit periods plus one word.

While aligned, it checks every marker. A marker that is not aligned on every
lane, or 30,000 words without an aligned marker, makes the receiver complete
every open TU as damaged and train again. The words behind a misaligned
marker word still reach the block check until training starts, so a header
there is admitted. A search of the delay taps runs
coarse then fine over the TRAIN words of successive bursts, so a receiver
can train on bursts alone.

Unit interfaces
===============

Every unit boundary inside the device uses one of the following. A transfer
happens on a clock edge where valid and ready are both high.

Link-side word
--------------

A 72-bit word in the rx or tx domain: bits 63:0 are a link payload word,
bit 64 (sot) marks a TU's first word, bit 65 (eot) its last word, bit 66
(dmg) marks a damaged TU and is set on its last word, bit 67 (lost) marks a
lost report, and bits 71:68 are zero. A lost report is a single word with
sot, eot and lost set, the first lost tag in bits 63:48 and the count in bits
15:0. On the
outbound path the dmg flag is clear, because damage travels in the result
record. Only a TU cut by a reset is completed with dmg set, and the
transmitter sends the block that carries it with ``err`` set.

Core-side word pair
-------------------

Two link-side words per core cycle, 144 bits, with ``valid[1:0]`` of 01 or
11. Word 0 is bits 71:0 and comes first.

Group beat
----------

From a tile buffer to its engine, one 4x4 group per cycle in reverse scan
order: ``coeff`` (256 bits, in-group scan position j in bits 16j+15:16j),
``index`` (6 bits, group scan index), ``first`` (highest group of the TU),
``last`` (group 0), ``desc`` (the TU descriptor), ``dmg`` and ``lost``. A
lost report is a single beat with ``first`` and ``last`` set, ``lost`` set
and the lost word in ``desc``.

Level write and commit
----------------------

From an engine to its level buffer: a level write carries ``index``, 16
signed levels in in-group scan order and the TU descriptor in ``record``,
from which the level buffer takes the size and scan. A commit carries the
64-bit result record in ``record``. A damaged TU is known only at the beat
with ``last`` set, because the tile buffer can find an uncorrectable error
late in the TU. Groups are written in any order before the commit, a group may be
written again, and the commit makes the TU visible to the packer. Groups
above the last position's group are read as zero whatever was written.

Register bus
------------

A single master in clk_core: ``valid``, ``write``, ``addr`` (16 bits),
``wdata`` (32 bits) held until ``ack``, which returns ``rdata`` (32 bits).
The decoder acknowledges an unmapped address after 16 cycles with read data
0xBAD0_ADD5.

Table banks
===========

Each engine holds an active and a shadow copy of both rate tables. The
register bus writes only the shadow copy. A write of 1 to TABLE_COMMIT marks
a commit pending. At the start of its next TU the engine copies the shadow
bank into the active bank, increments the 2-bit table epoch and clears the
pending bit, and the TU is then processed entirely with the new tables. A
second commit written while one is pending is merged with it. Every result
record and trace record carries the epoch of the tables that produced it,
so a trace shows where a change took effect. The tables reset to the model's
default tables with epoch 0.

A commit takes effect only at a TU with a descriptor, never at a lost
report, and several commits pending at one TU advance the epoch once. A lost
record carries the active epoch and the current order, and the TU count that
schedules commits and order changes in the model counts every record, lost
ones included.

Output order
============

The level buffer's order register selects scan or raster order. A write
takes effect at the next TU that the packer starts, and the record's order
bit gives the order of its own level words. In scan order a coded TU sends
ceil((K + 1) / 4) level words. In raster order it sends N * N / 4 words.

Trace and replay
================

Each engine emits one trace record per group at its group stage, in
processing order, with the fields of the interface description. The trace
unit writes them into a 64 MB ring in SDRAM with full-page bursts. Capture
stops on command, and the end pointer and wrap count are latched when it
stops, so the frozen ring can be read back without being overwritten. A
readback request while capture runs is refused with a status bit.

A trace holds decisions and an input CRC, not the input, because the input
rate is beyond the SDRAM. Replay therefore runs the model over the stimulus
that produced the trace (the upstream stream file or the injected tiles) and
matches each record by tag, group index and input CRC. A replay passes when
every record of the trace matches the model's record for the same tag and
group exactly, in the same order for each engine. Records whose input CRC
does not match come from input that differs from the stimulus and are
reported separately from decision mismatches.

Resets of one domain
====================

Every domain has its own reset, asserted asynchronously and released in its
own clock. A board reset asserts all of them. No port accepts a transfer
while the logic behind it is in reset, and every crossing FIFO reopens only
when both of its sides are out of reset.

=======  ==================================================================
Domain   Effect of its reset alone
=======  ==================================================================
rx       The receive link drops the block in progress and retrains on the
         next bursts. The blocks it has stored, its record and output
         queues and both inbound FIFOs keep their words, which leave once
         rx_sclk runs. Behind them the open TU of each candidate is
         completed as damaged. The receiver otherwise acts as when it
         loses alignment, so E(c), T(c), R(c) and the missed flag are
         kept. An upstream that kept sending shows a gap at its next
         header, and its first descriptor releases a lost report for the
         TUs sent meanwhile. Receive counters are kept. DOMAIN_RESET bit 0
         and a loss of rx_sclk act alike. The stores and the rx side of the
         inbound FIFOs take the core reset only. If rx_sclk never returns,
         their words and a TU partly delivered to the core wait until a
         core reset.
tx       The transmit link restarts with a preamble and sets ``rst`` in the
         first block of each candidate. Both outbound FIFOs are emptied.
         TUs that were in them or partly sent are lost to the downstream
         board, which sees the restart. Transmit counters clear and the
         block-closing idle count returns to its reset value.
core     Engines, buffers and the register bus restart. Tables return to
         their defaults with epoch 0. Inbound FIFOs and the receive block
         stores are emptied. The receive gearing start sequence runs again
         from the core clock, so the rx domain is reset with it, the link
         retrains and the receive counters clear.
sdram    The trace ring and its pointers are lost and capture stops. Trace
         records arriving meanwhile are counted as dropped.
usb      The host bridge drops any command in progress. The register bus
         master completes or abandons its current access before the core
         side accepts a new one. A trace readback in progress is
         abandoned. The frozen ring is kept, the trace unit finishes the
         request into the host bridge, which drops the words, and its read
         position moves past the whole request. Trace commands that arrive
         in the meantime wait, and the next TRACE command is answered
         normally from that position.
=======  ==================================================================

The clock monitor asserts the rx reset after 64 core cycles without an rx
clock edge and releases it when edges return. A stop shorter than the
monitor's window does not reset the domain, so the receiver's marker check
is what restores alignment after it.

Budgets
=======

Link load
---------

The link moves 16 x 480 Mb/s / 64 = 120 M words/s. Framing costs 2 words
in 258 and training costs 68 words in every 12,068, so the payload capacity
is 120 x 256 / 258 x 12,000 / 12,068 = 118.4 M words/s.

At 1080p60 4:2:0 each candidate carries 1920 x 1080 x 1.5 / 16 x 60 =
11.664 M groups/s, 4 coefficient words per group, plus one descriptor per
TU. With a mean TU of g groups the two candidates need
2 x 11.664 x (4 + 1 / g) M words/s.

==================  ===============  ========
Mean groups per TU  Words (M/s)      Load
==================  ===============  ========
1 (every TU 4x4)    116.6            98.5%
2                   105.0            88.7%
4                   99.1             83.7%
16                  94.8             80.0%
==================  ===============  ========

A result record is the size of a descriptor and at most as many level words
leave as coefficient words arrive, so the transmit link never carries more
than the receive link delivered. The 1.5% left at g = 1 covers a 100 ppm
offset between the boards' oscillators 150 times over.

Core-side rates
---------------

Every core-side path moves two words per 54 MHz cycle, 108 M words/s, so a
candidate's 58.3 M words/s at g = 1 loads it to 54%. The engine takes one
group per cycle and at most two idle cycles per TU, so a 4x4 TU (five words)
can take three cycles, and a candidate of 4x4 TUs drains 90 M words/s. A
single candidate can fill the whole link only in bursts. At 120 M words/s in,
the 2,048-word inbound FIFO and the 512-word block store of a candidate
absorb at least 210 us of it, and 4x4 TUs, which also fill the tile buffer's
256-entry descriptor queue (1,280 words), fill the 3,840 words at 30 M
words/s, so their first block is refused about 128 us into the burst. After
that the receive link refuses blocks
(rule 5) and the next descriptor reports their TUs lost. Blocks are refused
whole, the TU that a refused run cuts is completed as damaged (rule 3), and
no TU leaves corrupt. The receive link reports the lost TUs of a candidate
only at that candidate's next descriptor. The upstream
board must therefore keep each candidate's share of the link below 90%
averaged over 200 us, and below 75% averaged over 150 us for 4x4 TUs, which
1080p60 traffic does with a wide margin. The
outbound FIFO of each bridge holds 1,024 words. The transmit link refuses a
candidate's words for at most 850 of its cycles (7.1 us), in which the core
side writes at most 765 words, and results that arrive faster than the link
takes them for longer wait in the level buffer. At g = 1 the engine needs
3 x 11.664 = 35.0 M cycles/s of 54 M, a load of 65%. Larger TUs load it
less.

Buffers
-------

A tile buffer holds 1,024 rows of four words, 16,384 coefficients or 1,024
groups. A 64x64 CTU in 4:2:0 is 384 groups, so a tile buffer holds two CTUs
with 256 groups to spare. The level buffer has the same size. The
descriptor queue and the record store each hold 256 TUs, and the engine
stalls when 256 TUs are resident in its level buffer.

Trace and host
--------------

Both engines write 2 x 11.664 M records of 64 bits a second, 1.49 Gb/s. The
32-bit SDRAM at 125 MHz gives 4.0 Gb/s, of which 70% (2.8 Gb/s) is assumed
usable with full-page bursts, refresh and bank turnaround. The 64 MB ring
holds 8.4 M records, 0.36 s or 21 frames. The USB FIFO moves 3.2 Gb/s raw
and is assumed to sustain 1.3 Gb/s, so reading a full ring takes about
0.41 s, which is why readback runs only on a frozen ring.

Device utilization
------------------

The image must close again after the later change, on the frozen pins, and
that change lets each engine grow by under a tenth. The image of commit
55da490 routed with 72,729 LUT cells after packing (87% of 83,640) in
10,659 s of router1, and that of commit 9effa33, with 74,275 (88.8%), had
not finished after 12,900 s. A tenth of an engine is about 2,440 LUT
equivalents at the size of commit b33560d (24,415 each), so both engines
add about 4,900. The first release is therefore held to 80% of the LUT
cells after packing, at most 66,900 TRELLIS_COMB, which puts the changed
image at about 71,800 (86%), where the image has routed before. The change
needs 15 EBR per engine (`Quantization matrices`_), so the first release
uses at most 178 of the device's 208 DP16KD.

===============================  ==================  ==================
Resource                         First release, max  After the change
===============================  ==================  ==================
TRELLIS_COMB (LUT cells)         66,900 (80%)        about 71,800 (86%)
DP16KD                           178                 208
MULT18X18D                       96                  96
===============================  ==================  ==================

Quantization matrices
=====================

The later change loads per-position quantization matrices over the register
bus. It must add less than a tenth of an engine's LUTs and no multiplier.

With a matrix entry m the position's scale is scale[QP mod 6] x 16 / m and
its distortion weight is (m / 16)^2, both lane operands already. Storing the
scale for every QP mod 6 would take six 17-bit values per position. Instead
the lane pre-scales its magnitude by C[QP mod 6] = 256, 228, 201, 180, 160,
142 (256 times scale[k] / scale[0], each at most four signed powers of two)
in logic, and the stored scale is scale[0] x 16 / m for every QP. Each
position then needs one 17-bit scale and one 16-bit weight.

The matrices of HEVC give 254 distinct groups (6 of 4x4, 24 of 8x8, 96 of
16x16 and 128 of 32x32 after upsampling), so a store of 254 entries of
16 x 33 bits serves every TU. It is 15 EBR per engine as 512 x 36 tiles.
The engine's lanes split the shift by Q - 8 between the scale and a
four-way select, which holds for scales below 2^15 only, so the change also
restores a full shifter in each lane, about 480 LUTs an engine. The image
holds 178 of the device's 208 EBR with the outbound FIFOs halved (speed
bridge design, Outbound depth), which leaves exactly the 30 that the change
needs.

==============================  ============
Addition per engine             LUTs (est.)
==============================  ============
pre-scale, 16 lanes             800
operand select, 16 x 17 bits    272
group address generation        150
register bus load path          100
total                           1,322
==============================  ============

The total is 8.8% of the planned 15,000 LUTs of an engine. The figure is an
estimate and must be checked against the engine's synthesized size, which
the bar is measured against. It assumes cost paths already wide enough for a
16-bit weight. An engine whose costs are sized for the first release's
weight of 256 (20-bit lane costs) must also widen them to the widths of
`Lane arithmetic`_, and that growth counts against the same bar.
