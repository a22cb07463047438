Transmit link
#############

The transmit link takes the result words of both candidates from their speed
bridges, packs them into blocks, merges the two block streams and sends them
as 64-bit link words over 16 LVDS lanes and a forwarded clock on the right
edge. It is ``rdoq_tx_link`` in ``rtl/link/``. The clock and pad primitives
are in ``rdoq_tx_gearing`` and everything behind them is in
``rdoq_tx_control``, which is also the unit that is timed out of context.

=====================  ========================================================
Module                 Content
=====================  ========================================================
``rdoq_tx_link``       gearing and control
``rdoq_tx_gearing``    start sequence, ECLKSYNCB, CLKDIVF, 17 ODDRX2F, DELAYF
``rdoq_tx_control``    framer, counters, register bus
``rdoq_tx_framer``     block buffers, block choice, header and CRCs, word sequence
``rdoq_tx_regs``       register bus and its crossing into tx_sclk
=====================  ========================================================

Ports
=====

=============  ===  =====  ====================================================
Port           Dir  Width  Function
=============  ===  =====  ====================================================
tx_pll_clk     in   1      240 MHz from the transmit PLL
tx_pll_lock    in   1      transmit PLL locked, asynchronous
tx_sclk        out  1      120 MHz word clock from CLKDIVF
tx_rst_n       in   1      tx domain reset, released on tx_sclk
core_clk       in   1      core clock, runs the start sequence and registers
core_rst_n     in   1      core reset
cand0_valid    in   1      candidate 0 word valid
cand0_ready    out  1      candidate 0 word accepted
cand0_word     in   72     candidate 0 link-side word
cand1_*        \-   \-     the same for candidate 1
tx_clk_pad     out  1      forwarded clock, LVDS
tx_data_pad    out  16     data lanes, lane i carries word bits 4i+3 to 4i
rb_*           \-   \-     register bus, offsets 0x00 to 0xFF of the range
=============  ===  =====  ====================================================

The candidate ports are in tx_sclk. A word moves when valid and ready are
both high on a rising edge. Bits 63:0 become payload, sot marks a TU start
for the header's first field and dmg sets the block's err bit. The other
flags are not sent.

In the full image the bridges sit between the engines and the transmit link
at the right edge, so each candidate port is a long route. cand_ready is a
register, and the offered word and its valid go into an intake register
through at most two LUT levels before any decision of the framer. The
bridge drives its side from registers as well (see the speed bridge, outbound
read port), so no path crosses between the two units and back in one cycle.

Clocks and gearing
==================

tx_pll_clk drives ECLKSYNCB, whose output is the 240 MHz edge clock tx_eclk,
and CLKDIVF divides it by two into tx_sclk. Each data lane is one ODDRX2F that
takes four bits per tx_sclk cycle and sends D0 first, so bit 4i of every word
leads on lane i.

The start sequence runs in core_clk and is reset only by tx_pll_lock, so a
core reset leaves the link running. While the PLL is unlocked, STOP and the
divider and ODDRX2F resets are held. Sixteen core cycles after lock the
divider reset is released with the edge clock stopped, and eight cycles later
STOP is released, so every ODDRX2F starts on the same tx_sclk phase. The top
level holds the tx reset while the PLL is unlocked.

The forwarded clock is a further ODDRX2F sending 1, 0, 1, 0, which gives a
240 MHz clock with its edges on the bit boundaries. It then passes a DELAYF
in output mode with DEL_VALUE 42, half a bit (1.05 ns at the assumed 25 ps per
tap), so every clock edge falls at the centre of a data bit at the pins. The
rising edges sit in bits 4i and 4i+2 and the falling edges in bits 4i+1 and
4i+3. Note that the interface description asks for a rising edge at the
centre of each bit, which a 240 MHz clock can give only with both edges. The
receiver trains its own delays, so a tap size other than 25 ps moves the clock
away from the centre without breaking the link.

Word sequence
=============

After tx reset the link sends 8192 TRAIN words and a marker. It then sends
blocks when one is ready and TRAIN words otherwise. The word after a marker
starts an interval count, and at the first block boundary at which 12,000
words have been sent since the marker, the link sends 64 TRAIN words and a
marker. A block that has started always finishes, so a burst comes at most
257 words late. The payload capacity with full blocks is therefore at least
120 M x 256/258 x (1 - 68/12,068) = 118.4 M words/s.

A block is the header, 1 to 256 payload words and the trailer, sent back to
back. Blocks follow each other without an idle word when the next one is
ready.

=========  ===================================================================
Field      Value sent
=========  ===================================================================
seq        block count of the candidate since tx reset, from 0, wrapping
rst        set in the first block of each candidate after tx reset
perr       err of the candidate's previous block, 0 for its first block
len        payload words of the block
first      offset of the first payload word with sot, 0x1FF if none
hcrc       CRC-8 of bits 63:8
err        1 if a payload word of the block had dmg set
pcrc       CRC-32 over the payload words and trailer bits 63:32
=========  ===================================================================

Block building
--------------

Each candidate first takes its words into a two-entry intake, a held entry
that the fill logic reads and a spare entry for the word offered while the
held one waits. cand_ready is loaded low only when the spare entry fills, so
it needs no knowledge of the fill slot, and the intake passes one word per
cycle while the slot takes one. Each candidate has a buffer of two 256-word
slots (512 x 64, two EBR). Words from the held entry fill one slot, which is closed when it holds 256 words or when no word has
arrived for CLOSE_IDLE cycles (128 after reset) while it holds at least one.
The next words go to the other slot. The held entry waits while the slot to
fill is still closed, that is, while both slots wait or are being sent. The
flag that allows the fill is a register, loaded from the slot that will be
filled in the next cycle. A slot
is handed back once the last of its payload words has been read.

The err bit reports faults inside the device only. Damage of a TU from the
link or the engine is carried in its result record, so the packer sends dmg
clear on bit 66. The only word with dmg set is the zero filler with which the
outbound bridge completes a TU cut by a core reset. The block that carries it
is sent with err set, the downstream receiver drops it and completes the cut
TU as damaged.

Merge
-----

A closed slot is chosen as soon as the header pipeline has room, from a
registered copy of the send slots that is one cycle old. Two choices are at
least two cycles apart, so the copy always includes the previous one. When both
candidates have a closed slot waiting, the candidate that was not chosen last
is taken. Each candidate has only two slots and the pipeline holds at most
three chosen blocks, so a waiting block is sent after at most three blocks of
the other candidate. Under full load the blocks alternate.

Pipeline
--------

The chosen block's header is formed in two stages (fields, then the CRC-8).
Its restart epoch ``rep`` comes from a 3-bit counter that advances at every
release of the tx reset and is cleared only by configuration, so it changes
at each transmitter reset and a downstream board that loses the block with
``rst`` still sees the restart.
A reader then issues the header, the payload reads and the trailer, one item
per cycle, through the block RAM and two stages that form the 32-bit CRC data
term of each payload word, into an eight-entry queue whose head is a
register. The buffers use the block RAM output register
(``OUTPUT_REGISTER`` of ``sram_1r1w_2clk``, REGMODE OUTREG on both ports of
the 36-bit tiles, always enabled) in place of a capture flop, so a payload
read still takes two cycles and its data leave the EBR from a register. The
sequencer starts a block only when its trailer is queued or when enough
items are queued and in flight that the head can be reloaded on every pop.
The second condition holds when at least five items are queued behind the
head or on their way, because each stage back to the issue adds at most one.
Both conditions are registered from the counts of the next cycle, with the
head load of the current cycle applied last.

The running CRC is kept stepped over 32 zero bits beyond the words already
sent, which is where the trailer flags end. Its start value and the data term
of every payload word carry that step, so the sequencer folds each head's
data term into the register with the 64-bit state step alone, and the
trailer CRC is the register with the error bit's term added, inverted. The
trailer therefore needs no state step of its own. The CRC steps are XOR masks
that the RTL derives at elaboration from the serial definition.

Registers
=========

Offsets are from 0x0200. Offset 0x00 is answered in clk_core. The others live
in tx_sclk and are reached through a toggle handshake, one access at a time.
An access that the tx domain does not answer within 64 core cycles (in reset,
closed by a flush or without a clock) ends with 0xBAD0_ADD5, and a write is
then lost. Unmapped offsets read 0xBAD0_ADD5. A new CLOSE_IDLE takes effect one
cycle after the tx side writes it.

======  ==========  ======  ====================================================
Offset  Name        Access  Meaning
======  ==========  ======  ====================================================
0x00    STATUS      R       bit 0 PLL locked, bit 1 gearing started, bit 2 link
                            running (first marker sent since tx reset)
0x01    CLOSE_IDLE  RW      idle cycles before a partly filled slot is closed,
                            bits 15:0, 128 after tx reset
0x02    BLOCKS0     R       blocks of candidate 0 sent since tx reset
0x03    BLOCKS1     R       blocks of candidate 1 sent since tx reset
0x04    MARKERS     R       markers sent since tx reset, the preamble's included
0x05    ERR_BLOCKS  R       blocks sent with err set since tx reset
======  ==========  ======  ====================================================

Clock crossings
===============

=====================  ==========  ==========  =====================================
Signal                 From        To          Method
=====================  ==========  ==========  =====================================
tx_pll_lock            PLL         core_clk    asynchronous reset of the start
                                               sequence, ``cdc_sync_reset``
STOP                   core_clk    tx_eclk     ECLKSYNCB resynchronizes STOP
gearing reset          core_clk    tx_sclk     released only while STOP holds,
                                               waived in the crossing check
request toggle         core_clk    tx_sclk     toggle, ``cdc_sync``
write, address, data   core_clk    tx_sclk     held, captured after the toggle
answer toggle          tx_sclk     core_clk    toggle, ``cdc_sync``
answer data            tx_sclk     core_clk    held, captured after the toggle
flush flags            both        both        levels, ``cdc_reset_handshake``
lock and running       async, tx   core_clk    levels, ``cdc_sync_reset``
=====================  ==========  ==========  =====================================

Register handshake
------------------

The core side takes an access only while its side of the handshake is open
and no request is outstanding, that is, while the request toggle equals the
synchronized answer toggle. It then loads the write flag, address bits 2:0 and
write data bits 15:0 into request registers and inverts the request toggle in
the same edge. The tx side sees the toggle through two flops. In the first
cycle in which the synchronized toggle differs from its last copy, it loads
the request registers into registers of its own, and in the next cycle it
makes the access, loads the read value into the answer register and sets the
answer toggle equal to the request toggle. The core side sees the answer
toggle through two flops, loads the answer register into a register of its
own in the first cycle in which the toggles agree, and acknowledges the bus a
cycle later.

Each bus is stable whenever it is sampled, without any bound on the routed
delay other than the ones below.

* The request registers load only when no request is outstanding, and the
  next load needs the answer toggle of the current request, which the tx side
  sets only after its capture. They are sampled at least two tx_sclk cycles
  after the toggle left the same edge, so their routed delay and skew must
  stay below two tx_sclk periods (16.7 ns).
* The answer register loads only in the cycle after a request arrives, and
  the next request needs a new request toggle, which the core side sends only
  after its capture. It is sampled at least two core_clk cycles after the
  answer toggle left the same edge, so its routed delay and skew must stay
  below two core_clk periods (37 ns).

Both toggles are cleared only by the flush handshake of
``cdc_reset_handshake`` (see the speed bridge, flush handshake), never by a
reset alone, so a reset of one domain cannot look like a request or an
answer. A reset of either domain closes both sides, zeroes the request toggle
on the core side after the tx side has closed, and zeroes the last copy and
the answer toggle on the tx side. A request that arrives while the tx side is
closed waits, and the core side ends an access with 0xBAD0_ADD5 when its side
closes. The structural crossing check classifies both captures as
handshakes, because each capture register samples the far register with no
logic between, its enable comes from the second flop of the toggle's
synchronizer, and the far register has an enable of its own.

Gearing reset
-------------

gear_reset drives RST of CLKDIVF and of all 17 ODDRX2F cells from a core_clk
flop, so the crossing check reports it as unsynchronized, and
``flow/checks/crossing_waivers.txt`` waives it on the following argument.
gear_reset and STOP are both set asynchronously while tx_pll_lock is low.
After lock, gear_reset falls 16 core cycles (296 ns) after the synchronized
lock, and STOP falls 8 core cycles (148 ns) later. ECLKSYNCB stops tx_eclk a
few tx_pll_clk cycles after STOP rises, so when gear_reset falls the edge
clock and tx_sclk, which CLKDIVF derives from it, have been stopped for far
longer than any setup or recovery window and stay stopped for 148 ns more.
No clock edge of the gearing therefore meets the release. The assertion can
meet a running edge, which at most resets a cell one edge later, and the top
level holds the tx domain in reset while the PLL is unlocked, so nothing is
sent meanwhile.

Resets of one domain
====================

A tx reset alone empties both block buffers and the header pipeline, drops
cand_ready and sets the word stream to TRAIN within a cycle. A block being
sent is cut, so the downstream receiver finds no trailer where it expects one,
fails the CRC and completes the cut TU as damaged. Up to 512 words per
candidate waiting in the buffers, the two words of each intake and the block
on the wire are lost. After
the reset the link sends the preamble again and numbers both candidates from
0 with rst set. The counters and CLOSE_IDLE return to their reset values. The
outbound bridge flushes at the same time and hands over whole TUs only.

A core reset alone resets the register interface. An access in flight ends
and the traffic is not touched. Loss of PLL lock stops the edge clock,
restarts the start sequence and, through the top level, resets the tx domain.

Timing and resources
====================

``rdoq_tx_control`` is placed and routed out of context with tx_sclk at
160 MHz and core_clk at 72 MHz (``make -C tests/tx_link timing``, nextpnr's
default heap placer, and the same with ``PLACER=static``, the placer of the
full image). The gearing sits in the I/O cells and is timed with the pins in
the full image.

======  ===========  ===========  ============  ===========
Seed    tx_sclk      core_clk     tx_sclk       core_clk
        heap         heap         static        static
======  ===========  ===========  ============  ===========
1       163.6 MHz    186.4 MHz    169.7 MHz     197.5 MHz
2       170.0 MHz    183.6 MHz    170.2 MHz     212.1 MHz
======  ===========  ===========  ============  ===========

The 160 MHz target is met on both seeds with each placer. The block start,
the slot close and the block choice are registered a cycle ahead (see block
building, merge and pipeline), the buffer read leaves the EBR from its output
register and the candidate words enter through the intake, so no limiting
path starts at a block RAM or a port. The start condition adds the items
ahead of the head once, on a single carry chain, because with every stage
checked on chains of its own the heap placer reached only 108.3 and
104.8 MHz. The limiting paths with the heap placer are short logic paths,
with 3.5 to 4.6 ns of their 5.9 to 6.1 ns in routing, from the candidate 0
intake into its fill state (seed 1) and from the item pipeline's valid flags
through the count of items ahead into the start condition (seed 2).

``rdoq_tx_control`` synthesized as one flat design gives 1,368 LUT4, 185
CCU2C, 25 TRELLIS_DPR16X4, 1,599 flops and 4 DP16KD, or 1,888 LUT
equivalents (LUT4 once, CCU2C twice, TRELLIS_DPR16X4 six times) against a
plan of 2,000. With the hierarchy kept the design counts 1,945, of which
the framer takes 1,525 (1,177 LUT4, 99 CCU2C, 25 TRELLIS_DPR16X4, 1,277
flops), the register crossing 112 and the counters and register mux of
``rdoq_tx_control`` 278. The
intake takes 135 LUT4 and 270 flops, and the CRC-32 of a 64-bit word per
cycle about 450 LUT4.

The gearing adds 17 ODDRX2F, one DELAYF, ECLKSYNCB, CLKDIVF and a few flops.

Verification
============

``make -C tests/tx_link check`` builds ``tb_tx_link.sv`` with Verilator and the
models in ``sim/ecp5``. The testbench makes the 240 MHz clock with an
EHXPLLL from a 25 MHz oscillator and offers result-record TUs with counted
tags on both candidates: sparse traffic during and after the preamble, both
candidates saturated, one candidate alone, a TU with dmg on its last word, a
CLOSE_IDLE write and a tx reset in mid-block with words offered in the first
cycle after it. It samples the 16 lanes on both edges of tx_clk_pad, as a
receiver would, and records the time from the last data edge to each clock
edge. ``check_link.py`` aligns the samples on the marker and checks:

* clock edges between 0.9 and 1.2 ns after the data edges (1.05 ns measured),
* no cand_ready while in reset and no empty queue inside a block,
* the preamble, every marker, bursts of exactly 64 TRAIN words at the first
  boundary after 12,000 words, and no header after the interval has ended,
* header CRC-8, seq, rst, perr, len, first, trailer zeros, CRC-32 and err for
  every block, against the words offered,
* every offered word in order per candidate, with at most 770 words per
  candidate lost at the reset (two slots, the block on the wire and the
  two intake entries) and none at the end,
* alternating full blocks with no idle word between them under full load,
  blocks of one candidate when only it has traffic, short blocks when traffic
  is sparse,
* the register values against the decoded stream, an access during the tx
  reset ending with 0xBAD0_ADD5, and the unmapped value,
* for every capture of the register handshake, that the request registers
  still hold what they held when the request toggle left, and that the
  answer register still holds what it held when the answer toggle left.

``model_check.cpp`` then feeds the words after the reset to the model's link
receiver (``rdoq::LinkReceiver`` in record mode) and requires no header, CRC,
protocol or missing-block count, no damaged TU and every offered word released
unchanged. Words offered in the first cycle after the reset may be the tail
of a TU that the reset cut, which no receiver can complete, so offered words
before the first one with sot are skipped. The receiver restarts its tags at 0
on a block with rst, but the records keep the tags of their TUs, so one
leading lost report per candidate is expected and skipped. A copy of the link words with one payload bit
inverted must fail this check.

Eight planted faults in ``tests/tx_link/plants.txt`` (CRC polynomial, burst
length, first offset, perr, clock delay 0, a merge that never takes
candidate 1 alone, request registers loaded a cycle after their toggle and an
intake whose spare entry never fills) must each fail ``check_link.py``. A merge that always
prefers candidate 0 when both wait is not caught, because with two slots per
candidate and blocks chosen as they close it sends the same order in these
traffic patterns. The last ``make check`` printed 48 passed, 0 failed.
