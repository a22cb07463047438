Speed bridge
############

Each engine has one speed bridge, ``rdoq_bridge`` in ``rtl/bridge/``. Its
inbound FIFO carries link-side words from rx_sclk to clk_core and its
outbound FIFO carries them from clk_core to tx_sclk. The link sides move one
72-bit word per cycle and the core sides up to two words per cycle, so that
one candidate's 58.3 M words/s fit into 54 MHz with room to spare (108 M
words/s).

=========================  =====================================================
Module                     Content
=========================  =====================================================
``rdoq_bridge``            both FIFOs, writer resync, high-water marks
``cdc_fifo``               dual-clock FIFO of one or two banks, one or two lanes a side
``cdc_fifo_bank``          one bank: gray pointers, block RAM with output latch and register
``cdc_reset_handshake``    flush handshake between the two sides of a FIFO
``rdoq_bridge_tail``       TU tracking and the damaged completion on the read side
``cdc_sync``               two-flop synchronizer without reset, for gray buses
``cdc_sync_reset``         two-flop synchronizer with reset, for level flags
``reset_sync``             reset synchronizer, asynchronous assertion
=========================  =====================================================

The three synchronizer cells are in ``rtl/common/`` and are used elsewhere in
the design as well. ``cdc_fifo`` is also the crossing FIFO of the host bridge
and of the trace unit's records, and ``cdc_reset_handshake`` also empties the
transmit link's register handshake.

Ports
=====

================  ===  =====  ==================================================
Port              Dir  Width  Function
================  ===  =====  ==================================================
rx_clk            in   1      rx_sclk of the receive link
rx_rst_n          in   1      rx domain reset
rx_valid          in   1      inbound word valid
rx_ready          out  1      inbound FIFO accepts a word, a register
rx_word           in   72     inbound link-side word
core_clk          in   1      clk_core
core_rst_n        in   1      core domain reset
core_in_valid     out  2      01 or 11, word 0 in bits 71:0 comes first
core_in_ready     in   1      takes every word marked valid
core_in_data      out  144    inbound word pair
core_out_valid    in   2      01 or 11
core_out_ready    out  1      outbound FIFO accepts a pair
core_out_data     in   144    outbound word pair, word 0 in bits 71:0
tx_clk            in   1      tx_sclk of the transmit link
tx_rst_n          in   1      tx domain reset
tx_valid          out  1      outbound word valid, a register
tx_ready          in   1      transmit link takes the word
tx_word           out  72     outbound link-side word, a register
in_high_water     out  12     largest inbound fill seen, in words, clk_core
out_high_water    out  12     largest outbound fill seen, in words, clk_core
high_water_clear  in   1      while high, both marks follow the present fill
================  ===  =====  ==================================================

The parameters ``IN_DEPTH`` (2048) and ``OUT_DEPTH`` (1024) set the words
held by the inbound and the outbound FIFO. A word moves when valid and ready
are both high on a rising edge. core_out_ready is high
only with room for two words, so a pair is never split.

In the full image the receive link sits at the left edge, the transmit link
at the right edge and the bridges between them, so each link port pays a long
route. Every signal toward a link therefore leaves a register, and every
signal from a link reaches a register of the bridge through at most two LUT
levels (rx_valid one, rx_word none, tx_ready two, into the load enable of the
port register). No path leaves one of these units and comes back in the same
cycle.

Crossing FIFO
=============

A FIFO has two banks of ``sram_1r1w_2clk``, 1,024 x 72 in four EBR for the
inbound FIFO and 512 x 72 in two EBR for the outbound FIFO, so a bridge holds
twelve EBR. Consecutive words go to alternate banks, so a two-word side reads
or writes one word in each bank per cycle, whatever the alignment of the
pair. The first valid word of a write goes to the bank after the last one
written and a second word to the other bank, and lane 1 alone counts as a
first word. The outbound writer can therefore drop word 0 of a pair without
moving word 1. Each bank has its own write and read pointers in gray code
(11 bits inbound, 10 outbound), and each pointer advances by at most one
step per cycle of its own clock. The reader visits the banks in the same
order as the writer, so the order of words is kept. A FIFO with one lane on
each side has a single bank of the full depth.

Every pointer crossing goes through a two-flop ``cdc_sync`` without reset.
Pointers are not reset either. They change only by one gray step, or are
zeroed by the flush handshake at a time when the other side is closed, so the
far side never samples a multi-bit jump. Each side keeps its pointer after the
next step ready in binary and in gray, so one incrementer serves the step and
the full or empty compare.

The synchronized pointer is registered once more before any compare or
decode, so the last synchronizer stage drives a single flop and may be placed
far from the logic that reads the pointer. This register is a plain stage of
the sink domain and is not part of the synchronizer. It makes the far
pointer one cycle older, which is safe in both directions. The write side
then sees fewer reads than have happened and the read side fewer writes, so
full and empty can only be held for a cycle longer and a side never sees
room or data that is not there. Full and empty still rise in the cycle of
the side's own step, because each is registered from the side's own pointer
after the step of the same cycle. What must never be late is that rise,
which the extra register does not touch.

Writes reach the block RAM one cycle after they are accepted and the write
pointer is published one cycle later as well, so a word is in the RAM before
the reader can see it. The full flag is registered from the pointer after
the write. The host bridge, the trace unit and the outbound FIFO use it as
their write ready.

On the read side a bank holds up to two words that it has read, one in the
block RAM output latch, which keeps its value while no read is issued, and
one in the memory's output register (``OUTPUT_REGISTER`` of
``sram_1r1w_2clk``, REGMODE OUTREG on the tiles), which is loaded only while
its ``oce`` is high and serves as the capture register. The 5.05 ns from the
clock to the latch output are therefore spent inside the tile, and the read
data leave it from a register. A read is issued when the bank is not empty
and its latch is free or moves on in the same cycle, and the latch moves into
the output register when that is free.

===============================  ==============================================
Reader                           Pop seen by the bank
===============================  ==============================================
two lanes (inbound, core)        in the same cycle, one word per cycle per bank
one lane, one bank (host)        in the same cycle, one word per cycle
one lane, two banks (outbound)   a cycle late
===============================  ==============================================

A one-lane reader of two banks takes them in turn, so each bank needs a word
only every other cycle, and the late pop keeps the reader's ready off the
block RAM enable at the link clock.

======================================  ===================================
Latency                                 Cycles
======================================  ===================================
write into an empty FIFO until offered  2 write cycles and about 6 read
read of a full FIFO until full falls    about 4 write cycles
inbound capture register                1 rx cycle before the write
outbound port register                  1 tx cycle after the read
======================================  ===================================

In the core domain the inbound fill is the synchronized write pointers less
the read pointers plus the words held in the latches and output registers,
and the outbound fill is the write pointers less the synchronized read
pointers. Both are registered before they update the high-water marks, which
are cleared by core reset. While the core side of a FIFO is closed its fill
is taken as zero, because the flush clears the pointers of the two sides at
different times and their difference is then no fill (the testbench recorded
marks of up to 3,672 words without this). The inbound fill never exceeds
IN_DEPTH + 4 words (2,052) and the outbound fill never exceeds OUT_DEPTH
(1,024), so the 12-bit marks need no clamp. The parameters WRITE_LEVEL
and READ_LEVEL leave out the fill of a side that nothing reads.

With BLANK set, the input r_blank reads every lane's data as zero. The read
side of the bridge uses it for its zero filler, so that the lane rotation and
the zeroing share one LUT per bit.

Inbound write port
------------------

The bridge captures rx_valid AND rx_ready and rx_word in a register, and the
inbound FIFO (``READY_LAG`` = 1 of ``cdc_fifo``) writes the word from there in
the next cycle whenever its side is open. rx_ready is a register loaded from the
write level of each bank, so it does not depend on the write of the same
cycle. The level is the write pointer less the read pointer, decoded from
gray one cycle after the register behind its synchronizer and subtracted in
the next. The read pointer only lags, which overstates the level. The write pointer is the
binding term:

=====================================  =========================================
Cycle                                  Word in it
=====================================  =========================================
n - 3                                  last write that the level of n - 1 counts
n - 2, n - 1, n                        written, not counted by rx_ready of n
n + 1                                  the word taken in cycle n is written
=====================================  =========================================

A word taken under rx_ready in cycle n can therefore meet up to 3 + 1 = 4
words that the level did not count. With one write lane the words alternate
between the two banks, so each bank receives two of them. rx_ready is loaded
high only while every bank holds at most 1,024 - 2 = 1,022 words, and no bank
ever holds more than 1,024. A slack of one word per bank loses words in the
testbench (planted fault ``short_ready_slack``). With the core side stopped
and rx_valid high, the banks fill to 1,023 or 1,024 words each, and the fill
seen by the core side reaches 2,052 with the four words in the read latches
and output registers.

rx_ready is low in the cycle after reset and falls one cycle after the write
side closes, so a word taken in that cycle is dropped with the flushed words,
as the writer's resync rule drops every word up to the next sot. It rises one
cycle after the side opens.

Outbound read port
------------------

The outbound tail drives tx_valid and tx_word from a two-entry skid buffer.
tx_ready only loads the port register, either from the spare entry or from the
FIFO, and the FIFO's read sees only whether the spare entry is free. While
tx_ready stays high the buffer passes one word per tx cycle and the spare
entry stays empty. A flush drops the FIFO words in both entries at the cycle
that the read side closes, so tx_valid falls one tx cycle after it did without
the buffer, three tx cycles after the core reset. Zero fillers in the buffer
are kept, because they already stand in for words that the flush dropped.

Outbound depth
--------------

The outbound FIFO needs to hold only what the core side writes while the
transmit link refuses the candidate's words. The transmit link takes words
into two 256-word slots per candidate and refuses them only while both slots
are closed. A slot is closed when it holds 256 words, is handed back when its
last payload word has been read, and waits behind at most three blocks of the
other candidate (transmit link, merge). The longest refusal starts when the
second slot is full, which takes at least 256 cycles after the first slot
closed, and ends when the first slot has waited for three blocks of 258 words
and a training burst of 65 words and has then read its header and 256 payload
words. That is at most 3 x 258 + 65 + 257 - 256 = 840 tx cycles, or 850 (7.1
us) with ten cycles allowed for the framer's pipeline. In that time the core
side writes at most two words per core cycle, 0.9 words per tx cycle, which is
765 words. A depth of 1,024 words leaves 259 words (a quarter) to spare. With
the other candidate idle the refusal is the training burst and one header,
about 76 cycles and 69 words.

A candidate whose results arrive faster than its share of the link for longer
than that fills any depth. The core side then waits on core_out_ready, the
results stay in the level buffer and nothing is lost, because every core-side
path is back-pressured. The full-length runs at the full link rate read
outbound high-water marks of 5 to 7 words, with the 2,048-word FIFO of that
time.

Flush handshake
===============

A reset on either side of a FIFO empties both sides, and the FIFO reopens
only after both sides have left reset. The write side (a) leads every flush
and the read side (b) follows.

=======================  ======================================================
Signal                   Meaning
=======================  ======================================================
a_request (a)            set by reset a or by a request from b, side a closed
a_release (a)            b has acknowledged, waiting for b_ack to fall
b_request (b)            set by reset b until b sees a_request
b_ack (b)                b is closed and empty, set one cycle after b_request falls
settle count (a and b)   5 cycles after the handshake before a side opens
=======================  ======================================================

1. A reset of side a sets a_request. A reset of side b sets b_request, and
   side a sets a_request when it sees b_request.
2. Side b sees a_request, zeroes its pointers and queue, clears b_request
   and then sets b_ack.
3. Side a sees b_ack, zeroes its pointers and clears a_request in the same
   edge.
4. Side b sees a_request fall, clears b_ack, counts five cycles and opens.
5. Side a sees b_ack fall, counts five cycles and opens. A new b_request
   during the release starts another round.

A side in reset holds its flags, so step 2 or 3 waits until that side is out
of reset, and neither side opens before both are out of reset. While a side
is not open its ready or valid is low, and the first word after the flush is
taken in the first cycle after the side opens (one cycle later on rx_ready
and tx_valid, which are registered, see the inbound write port and the
outbound read port). Side a zeroes its pointers only after side b has
acknowledged. The write pointer is published one write cycle after it is
zeroed. Side b sees a_request fall at least one read cycle after the
zeroing and opens seven cycles later. Its first read, in the next cycle,
decides on a copy of the write pointer that the synchronizer captured four
cycles before, at least five read cycles after the zeroing. Both sides
therefore start from zero while one write cycle is shorter than five read
cycles less the route. The slowest writer against the fastest reader is
clk_core against tx_sclk, 2.2 read cycles (3.0 in the testbench's slow-core
run). The settle count is five so that the register behind the synchronizer
keeps this margin. A reset
asserted while the other side has no clock (a stopped rx_sclk) still closes
that other side, because the request flags are set asynchronously.

Damaged completion
==================

The read side tracks the TU it is delivering. On the outbound side the words
are tracked as they leave tx_word, so the words that the flush drops from
the skid buffer are owed by the filler as well. When a flush caused by the
write side cuts that TU, the read side completes it with zero words (data 0,
no sot) and sets eot and dmg on the last one. While it completes, it takes no
word from the FIFO and holds r_blank high. The flush also drops the words
still in the FIFO, so TUs that were queued whole disappear and the engine or
the downstream receiver sees a gap in the tags.

=========  ==========================================================  ==========
FIFO       Remaining length after the TU's first word                  Side
=========  ==========================================================  ==========
inbound    4 << (2 x size) coefficient words, size in bits 47:46;      core
           0 for a lost report
outbound   0 when lost or not coded; 4 << (2 x size) in raster         tx
           order; (last >> 2) + 1 in scan order
=========  ==========================================================  ==========

The outbound fields are those of the result record (size 37:36, order 35,
coded 34, lost 32, last 47:38). The transmit link sets the trailer err bit of
the block that carries a word with dmg, so a downstream receiver drops that
block and completes the cut TU as damaged by its own rules. The packer must
therefore leave bit 66 clear on outbound words, because damage of a TU is
carried in its record.

The write side keeps its own resync rule. After a flush it drops words until
the next word with sot, so a TU cut on the write side never enters the FIFO
headless. On the two-word core side the rule is applied per word, and a
kept word 1 of a split pair is written alone.

Resets of one domain
====================

In the image, rx_rst_n of each bridge is the core reset released on
rx_sclk, not the rx domain reset, so a reset of the rx domain alone or a
loss of rx_sclk leaves the inbound FIFOs and their words in place. The rx
row below is what the bridge does when its rx_rst_n is asserted.

=======  ==================================================  ====================================================
Reset    Inbound FIFO                                        Outbound FIFO
=======  ==================================================  ====================================================
rx       flushed; core side completes a cut TU as damaged;   not affected
         words in the FIFO are lost
core     flushed; rx side drops words up to the next sot;    flushed; tx side completes a cut TU as damaged and
         high-water marks cleared                            the transmit link marks that block with err
tx       not affected                                        flushed; core side drops words up to the next sot
=======  ==================================================  ====================================================

Clock crossings
===============

=========================  ==========  ==========  ===================================
Signal                     From        To          Method
=========================  ==========  ==========  ===================================
write pointers, 2 x 11     write       read        gray code, ``cdc_sync``
read pointers, 2 x 11      read        write       gray code, ``cdc_sync``
a_request                  write       read        level, ``cdc_sync_reset``
b_request, b_ack           read        write       levels, ``cdc_sync_reset``
block RAM data             write       read        written before its pointer is published
=========================  ==========  ==========  ===================================

Crossing check
--------------

``scripts/check_crossings.py`` reads the synthesized netlist, finds every
register input whose source register or pad lies in another clock domain
(``flow/checks/clocks.txt``) and groups the bits by source, sink and kind.

===============  ===========================================================  =====
Kind             Netlist structure                                            Fails
===============  ===========================================================  =====
synchronizer     a flop samples the source flop with no logic between, and a  no
                 second flop of the sink domain samples it, neither with an
                 enable
handshake        a flop with an enable samples the source flop with no logic  no
                 between, the enable is formed in the sink domain from the
                 second flop of a synchronizer fed from the source domain,
                 and the source flop has an enable of its own
fifo-memory      a block RAM written in one domain and read in another, or a  no
                 distributed RAM read through its address in another domain
async-reset      the source drives an asynchronous reset                      no
pad-input        the source is a pad                                          no
single-flop      a flop samples the source flop with no logic between and     yes
                 nothing above applies
unsynchronized   logic between the source and the sampling flop, or a sink    yes
                 that is not a flop
===============  ===========================================================  =====

A failing group passes only with a waiver in
``flow/checks/crossing_waivers.txt`` whose pattern matches every source of
the group. The 36-bit mode of DP16KD reads on port B through both output
buses and writes on port A through both input buses, and the check gives
those pins the clock of their port. A group of synchronizers is not proven to
carry a gray-coded or level signal, and a handshake is not proven to keep its
source register stable until the capture. Both rest on the design and on the
testbenches named with each crossing.

The writes are rx_sclk to clk_core for the inbound FIFO and clk_core to
tx_sclk for the outbound FIFO.

Route bounds of gray pointers
-----------------------------

A delay bound alone lets a crossing read a false pointer (case S1 of the
design review). With the rx write pointer stepping every 8.33 ns through 001,
011 and 010, bit 1 rising on a 17 ns route and bit 0 falling 8.3 ns later on a
1 ns route, a core edge 12 ns after the first step samples 000. Both routes
are within one core period, yet the sample mixes bits of values two steps
apart. The rule for every gray pointer is therefore:

* the routed delay of each bit is at most one period of the destination
  clock, and
* the arrival skew between the bits of one pointer is less than one period
  of the source clock.

With the skew bound, at most one step of the pointer is in flight at any
time, and a sample that mixes it is one of the two adjacent values. The bounds
per crossing are below. The routed-delay check of the netlist applies them to
every bit of every pointer bus, and the handshake flags of a FIFO take the
delay bound of the pointers in the same direction.

========================  =============  =================  ==============
Crossing                  Source period  Max delay per bit  Max skew
========================  =============  =================  ==============
rx to core                8.33 ns        18.5 ns            8.33 ns
core to rx                18.5 ns        8.33 ns            18.5 ns
core to tx                18.5 ns        8.33 ns            18.5 ns
tx to core                8.33 ns        18.5 ns            8.33 ns
usb to core               10 ns          18.5 ns            10 ns
core to usb               18.5 ns        10 ns              18.5 ns
sdram to core             8 ns           18.5 ns            8 ns
core to sdram             18.5 ns        8 ns               18.5 ns
========================  =============  =================  ==============

The skew limits are strict (less than), and where the skew limit exceeds the
delay limit the delay limit is the binding one.

Timing and resources
====================

Out of context on the LFE5U-85F-7 (``synth_ecp5 -nowidelut``, nextpnr-ecp5
``--out-of-context``), with the link sides constrained at 160 MHz and the
core side at 72 MHz. ``make -C tests/bridge timing`` runs it with nextpnr's
default heap placer, and the same netlist was also placed with
``--placer static``, the placer of the full image.

======  =======  ==========  ==========  ==========
Seed    Placer   rx_clk      tx_clk      core_clk
======  =======  ==========  ==========  ==========
1       heap     193.4 MHz   194.8 MHz   153.5 MHz
2       heap     213.5 MHz   183.7 MHz   142.3 MHz
1       static   211.2 MHz   205.6 MHz   161.0 MHz
2       static   239.8 MHz   185.9 MHz   151.2 MHz
======  =======  ==========  ==========  ==========

The figures come from the area and EBR reduction recorded in the buffer area
run record (``make -C tests/bridge timing``, and the same netlist placed with
``--placer static``). No limiting path starts or ends at a link port. rx_clk
ends on the decode of the read pointer for the write level, now from the
register behind the synchronizer (5.2 ns on seed 1, 1.71 ns of it logic),
and tx_clk on the skid buffer and the empty flag.

The unit is counted below as synthesized alone, each module first and then
flattened, with LUT4 once, CCU2C twice and TRELLIS_DPR16X4 six times. The
full image is flattened before mapping and its unit report counts cells by
instance path, so its figure for the unit differs slightly.

===============  ======
Resource         Count
===============  ======
LUT4             1,029
CCU2C            154
TRELLIS_FF       1,416
TRELLIS_DPR16X4  0
DP16KD           12
LUT equivalents  1,337
===============  ======

A bridge is planned at 1,200 LUTs and 16 EBR, so it is 137 LUT equivalents
over the plan and 4 EBR under it. Synthesized as one flat design it takes
932 LUT4, 140 CCU2C and 1,342 flops. The inbound tail takes the words of a
cycle and the filler off its count with one subtractor. The outbound tail
keeps one adder for the record length and one for the count, because a
single subtractor behind the word's flags lengthened the tx_clk path to
154.6 MHz on seed 2. The room compare of the inbound write level is bit
logic, and the settle counts of the flush handshake are shifts of ones, so
neither takes a carry chain.

Verification
============

``make -C tests/bridge check`` runs the testbench ``tb_bridge.sv`` in Icarus
three times with unrelated drifting clocks (each period swings by 3% on its
own triangle), random stalls on all four ports and TUs of random sizes with
lost reports.

=========  ==========  ==========  ==========
Run        rx_clk      core_clk    tx_clk
=========  ==========  ==========  ==========
nominal    8.333 ns    18.5 ns     8.333 ns
fast       6.25 ns     13.9 ns     6.25 ns
slow_core  7.9 ns      25.0 ns     8.333 ns
=========  ==========  ==========  ==========

Each run holds the core side until the inbound FIFO is full and checks the
high-water mark (2,040 to 2,056) and its clear. It then fills both FIFOs
behind stalled readers, checks the outbound mark at full (1,016 to 1,028,
with core_out_ready low) and releases them, and requires two words in every
core cycle on the inbound side (one fewer is allowed at the edges of the
window) and one word in every tx cycle on the outbound side. It then resets each domain
alone six times in mid-traffic at random offsets, with valid and ready held
high through the reset and in the first cycle after it, resets the core
domain once while tx_ready has been low for 3 us, so that the skid buffer
holds words when the flush arrives, and finally stops rx_sclk for 18 us
during a long rx reset. The high-water marks must stay within 2,052 words
inbound and 1,028 outbound in every core cycle of the run. A scoreboard per direction accepts
only the words sent, in order, except that after a reset the stream may jump
to a later word with sot, and a cut TU may end in zero words with eot and dmg
on the last, exactly as long as the tracked TU. No word sent after the reset
ended may be skipped. Monitors check that no side accepts or delivers a word
while its own domain is in reset, or four of its cycles after the other
domain entered reset. After a final drain every word sent must be accounted
for.

``tb_gray_skew.sv`` drives a 4-bit gray pointer at 8.33 ns through a transport
delay per bit and samples it every 18.5 ns. It reproduces the false 000 of
case S1 of the design review, finds no false value when every route lies
between 10 and 17 ns, and over 800 runs each of random routes within 18.5 ns
finds false values in 471 runs with a skew above one source period and in none
below.

Nine planted faults, listed in ``tests/bridge/plants.txt``, are each applied
to a copy of the RTL and must make the testbench fail: no dmg on the filler,
no writer resync, no read-side clear, no full flag, no request from a read
side reset, a pop taken a cycle late on every reader, a ready slack of one
word per bank, a skid buffer that keeps its words through a flush and an
inbound fill counted while its core side is closed. The last ``make check``
printed 112 passed, 0 failed. The outbound check at full fails on the
``no_full`` fault with a mark of 2,046.

The settle count and the register behind each pointer synchronizer are
margins that a zero-skew simulation cannot exercise, so no planted fault
covers them.
