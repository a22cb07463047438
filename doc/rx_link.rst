Receive link
############

The receive link takes the 16 LVDS data lanes and the forwarded clock on the
left edge, trains each lane's input delay, gears each lane 4:1, aligns the
lanes into 64-bit link words, checks every block and releases the TUs of each
candidate to its speed bridge. It is ``rdoq_rx_link`` in ``rtl/link/``. The
pad primitives are instantiated in that module and everything behind them is
in ``rdoq_rx_fabric``, which is also the unit that is timed out of context.

=========================  ====================================================
Module                     Content
=========================  ====================================================
``rdoq_rx_link``           ECLKSYNCB, CLKDIVF, 16 DELAYF and 16 IDDRX2F
``rdoq_rx_fabric``         resets, clock monitor, units below
``rdoq_rx_clock_monitor``  gearing start sequence and clock loss, in core_clk
``rdoq_rx_train``          delay search, nibble alignment, deskew
``rdoq_rx_check``          framing, header and payload checks, rules 1 to 6
``rdoq_rx_release``        block store, records and rule 7, one per candidate
``rdoq_rx_regs``           counters and the register bus
=========================  ====================================================

Ports
=====

===============  ===  =====  ==================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================
rx_clk_pad       in   1      forwarded 240 MHz clock, on a PCLK pair
rx_data_pad      in   16     data lanes, lane i carries word bits 4i+3 to 4i
core_clk         in   1      core clock, runs the start sequence and registers
core_rst_n       in   1      core reset, also clears the link counters
rx_clock_lost    out  1      rx_sclk has stopped, in core_clk
rx_sclk          out  1      120 MHz word clock from CLKDIVF
rx_rst_n         in   1      rx domain reset, released on rx_sclk
cand0_valid      out  1      candidate 0 word valid
cand0_ready      in   1      candidate 0 bridge ready
cand0_word       out  72     candidate 0 link-side word
cand1_*          \-   \-     the same for candidate 1
rb_*             \-   \-     register bus, offsets 0x00 to 0xFF of the range
===============  ===  =====  ==================================================

Output words follow the link-side word of the specification: sot, eot, dmg and
lost in bits 67:64, bits 71:68 zero. A word moves when valid and ready are both
high on a rising edge of rx_sclk.

Clocks and gearing
==================

rx_clk_pad drives ECLKSYNCB, whose output is the 240 MHz edge clock rx_eclk.
CLKDIVF divides it by two into rx_sclk. No PLL is used. Each data lane passes
through DELAYF (mode USER_DEFINED, 128 taps of an assumed 25 ps) into IDDRX2F,
which delivers four bits per rx_sclk cycle with Q0 the earliest.

The start sequence runs in core_clk because rx_sclk is the clock that may be
missing. It holds CLKDIVF and the IDDRX2F cells in reset for 8 core cycles,
asserts STOP for 8 cycles, releases the divider reset while the edge clock is
stopped, waits 8 cycles and releases STOP, so the divider starts in step with
the edge clock. The sequence runs after core reset and every time rx_sclk
returns after a loss.

The clock monitor watches bit 3 of a 4-bit counter clocked by rx_sclk. The
counter has no reset and toggles its top bit every 8 rx_sclk cycles (15 MHz
square wave, an edge every 3.6 core cycles). rx_clock_lost is asserted after
64 core cycles without an edge, and during the start sequence, and is released
on the first edge after the sequence. While it is asserted the rx domain is
held in reset inside the link as well as by the top-level reset block.

Training and alignment
======================

Training runs in three stages on TRAIN words. A word is taken as a training
word when at least half of the counted lanes show the nibble 0x5 or 0xA twice
in a row. The lane count is registered, and a sample is used only when that
holds for the 2 words before it and the 3 words after it, so the marker and
any payload are never classified. A move of a tap reaches the captured
nibbles 3 rx_sclk cycles after the MOVE pulse, and the search attributes each
sample to its tap 7 cycles after the move. When training words run out in the
middle of a stage, the ramping lanes step back together to the first tap not
yet classified and the stage continues on the next burst.

============  ==========  ========  ============================================
Stage         Lanes       Dwell     Result per lane
============  ==========  ========  ============================================
Coarse        all         2 words   first tap of the other phase (edge e)
Fine, even    even lanes  4 words   a and b in the 10 taps from w = e - 8
Fine, odd     odd lanes   4 words   a and b in the 10 taps from w = e - 8
============  ==========  ========  ============================================

In the coarse stage every lane ramps from tap 0 together, one tap per two
words. The first clean slot sets the lane's reference phase (0x5 or 0xA), and
the first clean slot of the other phase is its edge, which the lane keeps in a
result register loaded from the shared slot count. A lane goes on ramping
after its edge, and the stage ends when every lane has one, or fails at tap
127. Each even lane is then sought to its window start w, e - 8 clamped to 0
to 117, and each odd lane to its coarse centre, e + 42 below tap 64 and e - 42
otherwise. A fine stage ramps the window in steps of one tap per four words.
The fine stage keeps in the result register the first slot a that is not
clean reference and the first slot b that is clean other phase, 10 when none
is seen. The lane is then sought to the eye centre: the edge is e' = w +
(a + b) / 2, and the centre is e' + 42 taps when e' is below 64 and e' - 42
otherwise, half a bit period (2083 ps / 25 ps / 2), which leaves at least 22
taps of margin at either end. During the fine stage the lanes being searched
sit on their edges, so the training word detector counts only the other half
(4 of 8 lanes must agree).

The other half must sit well inside its eye while it is counted. A coarse
edge found after a jump ahead (see `Matched lanes`_) can be up to 8 taps late,
which puts that lane's window start inside its transition. The odd lanes
therefore wait out the fine stage of the even lanes at their coarse centres,
and the seek that ends that stage moves the even lanes to their eye centres
and the odd lanes to their window starts. A fine stage that has not ended,
with the seek that follows it, 30,000 words after it started is counted as a
training failure, and training starts again from tap 0. A fine stage needs
two bursts at most (see `Time to the first payload word`_), so the limit
leaves a burst spare.

Lanes that ramp together get the same move pulse and one direction shared by
all lanes. A seek moves one lane at a time, one tap every other cycle, after
a shared datapath has formed its target from the lane's result register and
its tap in six cycles. The tap reached is written into a 16 x 7 distributed
RAM, which the LANE registers read. A lane is at most 105 taps from its
window start or its coarse centre when the coarse stage ends, at most 52 from
its eye centre after its fine stage, and an odd lane at most 50 from its
window start at its coarse centre. The three seeks therefore take at most
16 x (6 + 2 x 105) = 3456 words, 8 x (6 + 2 x 52) + 8 x (6 + 2 x 50) = 1728
words and 880 words, all well inside the 12,000 words between bursts.

Matched lanes
-------------

When every lane has the same skew, every lane reaches its edge at the same
tap and no word there is confirmed as a training word. A coarse ramp that
fails before it has classified a single tap therefore moves the lanes 8 taps
ahead, past the edge, and leaves those taps unclassified. A coarse stage that
waits 16,384 words without a confirmed training word, which happens when every
lane sits on its edge at tap 0, does the same. The edge is then found at most
8 taps late, and the fine window, which starts 8 taps before it, still holds
the edge.

Jitter has the same effect when more than half of the lanes share a
transition. At 200 ps peak to peak (8 taps) a group of such lanes shows
training nibbles only now and then, and a confirmation may not come for the
rest of the preamble. A coarse wait therefore also jumps ahead after 32 words
on which at least a quarter of the lanes show training nibbles twice in a
row. Training words are then plainly on the wire, so the longer wait is kept
only for lanes that show none.

Alignment
---------

Alignment waits for the marker. On each lane the marker is the only place
outside a block where eight zero bits follow a whole training nibble and are
followed by a one, and the bit slip (0 to 3) is the position of that one in
the nibble. The training nibble before the zeros reads 0x5 for an even slip
and 0xA for an odd one, and the nibble after it leaves at most one slip
possible, so each lane keeps that slip a word ahead and compares it with the
position of the one. The training bits are required because a descriptor
(bits 35:0 zero) followed by a zero coefficient word and an odd one gives
eight zeros and a one on most lanes. The first lane to see it opens a window
of four words. Every lane must report within the window, and each lane is
then delayed by the difference between the latest arrival and its own, up to
three words. Together with the slip this covers two bit periods of cable
skew, the tap differences and one word. The word stream is held back four
more words so that the header that follows the marker is kept. A lane's slip
reads 0 until it sees its marker. The last marker word is the first word
released, and it comes out right with slip 0 as well, because the ones fill
both nibbles that the slip selects from.

While aligned, markers are checked on the word stream outside blocks. A word
with at least 14 zero nibbles after a TRAIN word starts a marker, and the next
three words must be MARK0, MARK1 and MARK1 exactly. Any other word there is a
misaligned marker. A misaligned marker, 30,000 words without a good marker, or
a retrain request from the register bus sends the lanes back to tap 0 and
starts training again, a cycle after its cause. The bad marker word and the
four words behind it still reach the block check, so a header among them is
admitted. The block check then handles
the loss of alignment as the specification's Receive block check states. The
expected sequence numbers, tags and restart epochs are kept, so blocks sent
during training count as missing.

Time to the first payload word
------------------------------

A burst starts at the first block boundary at which 12,000 words have been
sent since the last marker, so two burst starts are at most 12,068 + 257 =
12,325 words apart, and 12,326 words (102.7 us) is used below. A burst has
64 TRAIN words. The first sample of a
burst is confirmed at its seventh word and the last three words before the
marker are never confirmed, which leaves 54 words. One slot can be lost to the
step back, so 52 words are counted. The seeks run between bursts.

================================  ===============  ============================
Step                              Words            Bursts
================================  ===============  ============================
wait for a whole burst            up to 12,326     1
coarse, at most 96 taps x 2       192              4 (4 x 52 = 208)
seek after the coarse stage       up to 3456       \-
fine, even lanes, 10 x 4 + 6 + 7  53               1
seek of every lane                up to 1728       \-
fine, odd lanes                   53               1
seek of the odd lanes             up to 880        \-
marker of the next burst          68               1
first TU start and its block      2 x 258 + 20     \-
================================  ===============  ============================

The coarse bound is one bit (83.3 taps) plus an edge region of up to 12 taps,
and a lane ends the coarse ramp at most 105 taps from its window. The worst
case from the release of a receiver reset alone, with bursts only, is 7 x
12,326 + 68 + 536 = 86,886 words, 724 us. Matched lanes can add the
16,384-word wait at tap 0 and one burst lost at the edge that follows, which
gives 86,886 + 16,384 + 12,326 = 115,596 words, 963 us. After a clock return
the transmitter sends 8192 TRAIN words and a marker. The start sequence and
the first edge take under 1 us, and training on the preamble needs at most
about 6450 words: 20 for the load, 200 for the coarse ramp, the seeks above
(3456 + 1728 + 880) and two fine stages with their settling (150). Alignment
is therefore on the preamble marker at 8196 words, and the first payload word
follows within the 536 words above: 8732 words, 72.8 us, plus the start
sequence. All are under 1 ms. The testbench measures its cases in `Results`_.

A fine stage starts after a seek, at most 12,326 words before the burst that
completes it, or a burst earlier when it starts inside a burst and steps back.
With the seek that follows it, it ends within 2 x 12,326 + 64 + 1728 = 26,444
words, under the 30,000-word limit. The fine stages count only lanes that sit
at a centre, so data jitter ends a fine ramp no sooner than the end of the
burst, and the figures above hold for them with the 200 ps of upstream data
jitter that the External interface timing budgets assume (LVDS receive).

In the coarse stage jitter can end a run early when more than half of the
lanes share a transition. Such a run costs up to 48 words: the drain (10
cycles), the step back over the taps still in flight (10), the settling (12),
the next confirmation (6) and the taps ramped again (10). A jump ahead costs
up to 68 words: the 32-word wait, the 8-tap step (16), the settling and the
confirmation. On the preamble these fit in the 1740 words left before the
marker as long as jitter ends at most 36 coarse runs, so alignment on the
preamble marker holds. With bursts only each such run can cost a burst. The
bound of 963 us holds when jitter costs the coarse stage at most two bursts
and no 16,384-word wait is needed, 86,886 + 2 x 12,326 = 111,538 words
(929 us). Lanes that all sit in one transition at tap 0 need the wait and can
still lose bursts at the edge that follows, and more lost bursts are not
excluded for every lane pattern. With bursts only and jitter, the time
therefore rests on the testbench figures in `Results`_ rather than on a bound.

Block check and release
=======================

Rules 1 to 7 of the specification's Receive block check are applied in that
order and match the C++ model (``rdoq::LinkReceiver``) word for word. The
check runs in three stages. The first forms the header CRC-8 and the data
term of the CRC-32 for the low half word, every bit as the parity of a
constant mask, so each is a balanced XOR tree. The second frames blocks, steps
the CRC register and compares the sequence number, the restart epoch and the
store room against the candidate's tables. The third applies rules 2 to 6
and writes the store. No header of a candidate reads a table that the previous
header of that candidate is still writing, because two headers of one
candidate are at least three words apart.

Feeding 32 bits through the CRC register gives the same result as adding them
to the register, so the high half of each word needs no matrix of its own.
The register holds the CRC ahead of the word in the second stage with that
word's high half already added, and each step adds the low half's data term
and the high half of the word behind it. At a header the register is loaded
with the inverted high half of the first payload word.

The trailer word goes through the same CRC step as the payload. Its low half
is the inverted CRC of the payload and the trailer flags, so a good block
always leaves the register at the residue 0xC704DD7B, and the trailer is
checked against that constant. The second stage tests the sequence number
for equality with E(c) and forms the gap seq - E(c) beside the test, so no
zero test follows the subtraction, and it compares the room of both
candidates before the header's candidate selects one.

Each candidate keeps the following tables in the check.

==============  =====  ========================================================
Table           Bits   Content
==============  =====  ========================================================
E(c)            1+16   expected sequence number, one more than that of the last
                       admitted header
R(c)            1+3    restart epoch of the last header
missed          1      a block was refused since the last admitted header
error bit       1+1    payload-error bit of the last trailer, and whether it is
                       known
pending         2      damaged completion and tag restart not yet passed to
                       the release side
==============  =====  ========================================================

T(c), the open TU, its remaining words and resync live in the release side.
A header that starts a candidate afresh (rule 2) or shows a gap (rule 3)
marks its block with a cut, and rule 2 also with a tag restart. The release
side completes the open TU as damaged for a cut, sets resync, and sets T(c)
to 0 for a tag restart, before it releases any word of the block. A block
that fails rule 6 passes its cut on to the next block of its candidate, or
to a record without payload when the candidate's record queue is empty.

Each candidate has a 512-word block store (two DP16KD) used as a ring. Payload words are written to consecutive addresses as they
arrive, and at the trailer a good block moves the candidate's write pointer
past them and becomes a record for the release side in the same cycle. A
failed or abandoned block leaves the write pointer where it was, so the
blocks in the ring are always the admitted good ones in order, and the
release side keeps its own read pointer. Both pointers carry a wrap bit, so
their difference is the number of words held, 0 to 512. A record holds the
payload flag, the last offset, the first TU offset and two flags.

=====  ==================================================================
Flags  Action of the release side before the record's payload
=====  ==================================================================
00     none
10     cut: the open TU is completed as damaged and resync is set
11     cut and tag restart: as 10, then T(c) = 0
=====  ==================================================================

Each candidate's record queue is a 16-entry distributed RAM in front of the
head register, backed by a 512 x 20 block RAM (one DP16KD), so the link holds
six DP16KD. A record is written into the small queue while the block RAM is
empty and no refill is in flight, and into the block RAM otherwise. The
block RAM refills the small queue a record a cycle through its read latch and
output register, so a record pushed into a short queue reaches the head as
fast as it would without the block RAM, and records leave in the order in
which they were pushed.

The queue never overflows. Every queued record with payload holds at least
one store word, and those words lie between the read limit and the write
pointer, which are at most 512 words apart. A record without payload is
pushed only into an empty queue, so at most one is held, and a candidate
holds at most 513 records. While the block RAM holds records it refills the
small queue a record a cycle, so the block RAM holds at most 499. These
bounds and the order of the records are proven (Verification, Record queue
proof), and a simulation assertion in the release side also fails a push
into a full block RAM. Two records of one candidate can be pushed one cycle
apart, when a record without payload that waited for an empty queue meets
the record of a block whose trailer passed meanwhile. The overflow_short
case holds up to 202 records of one candidate, 187 of them in the block
RAM.

The release side reads the words of a record back to back. A word passes the
store's read latch, the store's output register and the rule 7 register, and
rule 7 writes into a 16-word output queue in front of the bridge. A stage
holds while the stage after it is full, which only a lost report causes, and
the store's latch and output register hold while their enables are low. A
record that carries a cut or a tag restart waits until the words ahead of it
have passed. Space is returned one word at a time as words reach rule 7. A
descriptor that needs a lost report is written to the output queue one slot
beyond its tail in the cycle after it reaches rule 7, and the report goes into
the tail slot a cycle later, formed from the expected tag and the tag of the
descriptor. Both words are counted into the queue with the report, so the
bridge sees the report and then the descriptor, and no register holds the
descriptor meanwhile.

When alignment is lost, the block in progress is abandoned and gives back
its space, both candidates get a cut, and both error bits become unknown. An
abandoned block keeps the tag restart of its header, and E(c) keeps the
value that its header set.

Refused blocks
--------------

The wire cannot be stopped, so a block that does not fit is refused (rule
5). At its header a block of candidate c is refused when its length exceeds
the room of c's store. The record queue does not limit admission, because it
holds a record for every block that the store can hold. The room is the free
words plus the words of the block being read that are not yet read, because
those leave ahead of the words that would overwrite them. It is registered
from the write position of c (the write address of an open block of c) and
the end of the block being read, so it lags by a cycle. Without that credit
a candidate that sends 256-word blocks back to back would find its store
full at every other header, because the release of a block starts only
after its trailer.

A block admitted on that credit can still meet a bridge that stops taking
words. Each payload write is therefore checked against the words held in
the candidate's store (write position less read pointer), counted a cycle
before a registered flag that the write reads, so 510 held words already
stop it. A write that would overwrite a word not yet read refuses the block
at that word: the write is suppressed, the block is counted as an
overflow, the missed flag is set, E(c) returns to the value saved at the
header, and the cut of its header passes on as for a block refused at the
header. The outcome is that of rule 5, reached later.

A refused block is counted as an overflow and sets the missed flag of its
candidate. Its header has already applied rules 2 to 4, and R(c) takes its
epoch, but E(c), the error bit and the store do not change. Its payload and
trailer are skipped without a CRC check. The next admitted header of the
candidate then counts as a gap. Reads of the store stop once the output
queue holds 8 words, seen a cycle late, and that is the only way a slow
bridge reaches the store.

Note that a run of refused blocks is counted as missing more than once,
because E(c) does not move: the header that follows k refused blocks adds k
to the missing count. This follows the specification's rule 3 as written.

With its bridge ready, a single candidate sending 256-word blocks back to
back at the full link rate keeps at most two blocks in its store, and blocks
are refused only once the inbound FIFO is full as well.

Registers
=========

Offsets are within the receive link range (0x0100 in the register map).
Registers in rx_sclk are read through a request and acknowledge handshake,
and a read is acknowledged 9 to 11 core cycles after the request reaches
the register bus (interface description, register access timing). A
CONTROL write that clears or retrains takes 8 to 9, because the rx side
acknowledges it in the cycle after it starts serving it. The toggle reaches
the third synchronizer stage on the third rx_sclk edge after it moves, and
the acknowledge moves two edges later, so it can fall before or after a core
edge by less than one rx_sclk period and the count takes one of two values. If
rx_sclk is stopped, the link gives up after 64 core cycles and the read
completes with data 0, 67 cycles after the request.
Unmapped offsets read 0xBAD0_ADD5. LANE registers read 0 while STATUS bit 1
(aligned) is 0.

=============  ===========  ======  ==============================================
Offset         Name         Access  Content
=============  ===========  ======  ==============================================
0x00           STATUS       R       bit 0 rx_clock_lost, bit 1 aligned,
                                    bit 2 not aligned (inverse of bit 1)
0x01           CONTROL      W       bit 0 clear all counters, bit 1 retrain
0x02           LINK         R       15:0 realignments, 31:16 training failures
0x10 + k       CAND0_k      R       counter k of candidate 0
0x20 + k       CAND1_k      R       counter k of candidate 1
0x40 + i       LANE_i       R       6:0 tap, 9:8 bit slip, 13:12 word delay
=============  ===========  ======  ==============================================

===  =======================  ==================================================
k    Counter                  Counted when
===  =======================  ==================================================
0    blocks accepted          a block passes rule 6 and is stored (32 bits, wraps)
1    header errors            a word outside a block has the sync and a bad CRC,
                              by its candidate bit, which the CRC did not protect
2    payload CRC errors       rule 6, CRC failure
3    payload-error flags      rule 6, err set and CRC good
4    missing blocks           rule 3, the sequence difference, or 1 when only
                              the missed flag is set
5    TUs damaged              a TU is completed as damaged
6    TUs lost                 the tag count of every lost report
7    protocol errors          rule 4 and rule 7 offset mismatch
8    overflow drops           rule 5, a block refused at its header (see
                              `Refused blocks`_)
9    resynchronizations       resync is cleared at a block's first offset
===  =======================  ==================================================

Counters 1 to 9 are 16 bits and saturate. Realignment is a property of the
link, so it is counted once in LINK rather than per candidate.

Counter store
-------------

The counters are kept in three 16 x 16 distributed RAMs, each with one adder
that reads an entry, adds and writes it back over two cycles, and takes one
operation a cycle. An operation on the entry that the one before is still
writing takes the new value from the adder. One RAM holds the counters that
the block check moves, with realignments. Each of the other two holds the
counters of one release side, and the first also training failures. The upper
half of each candidate's blocks accepted is a flop counter that takes the
carries of its lower half. The sources give each RAM at most one event a cycle
with three exceptions, which wait in small counts of their own and are added
in any free cycle: header errors (5 bits per candidate, which come only
between blocks), rule 4 errors (3 bits per candidate, at most one per header)
and the training events (1 bit each). An overflow comes with its header and
takes the cycle after it, in which the block's first word has no event.

A read of a counter takes a free cycle of its RAM, adds what waits for that
counter and returns the sum, so it sees the count at one cycle between the
request and the acknowledge. A free cycle comes at least once in every four,
because every block has a word without an event. A clear sets a zero flag for
every entry, which the next operation on the entry reads as 0, and drops the
events of its own cycle and the waiting counts, so a clear and a count in the
same cycle leave the counter at 0. LINK reads realignments and training
failures in the same cycle.

Clock crossings
===============

Between core_clk and rx_sclk every crossing of the fabric is a two-flop
synchronizer of a single bit, an asynchronously asserted reset released by a
synchronizer, or a request and acknowledge handshake whose data is held in a
register of the source domain while its toggle is in flight. The gearing
resets in ``rdoq_rx_link`` are released under a stopped edge clock.

=================================  ============  ==============================================
Signal                             Direction     Method
=================================  ============  ==============================================
divider bit 3                      rx to core    2 flops, then edge detect
rx_rst_n and rx_clock_lost         to rx         asynchronous assert, 2-flop release
core_rst_n (counters)              core to rx    asynchronous assert, 2-flop release
STOP                               core to eclk  ECLKSYNCB internal resynchronizer
CLKDIVF and IDDRX2F RST            core to eclk  released only while STOP holds the edge clock
request_toggle                     core to rx    3 flops
request bus                        core to rx    handshake, held while the toggle is in flight
acknowledge                        rx to core    2 flops
snapshot, 32 bits                  rx to core    handshake, held until the next request
aligned                            rx to core    2 flops, status only
=================================  ============  ==============================================

The request bus (request_address, request_clear and request_retrain) changes
only in the core_clk cycle in which request_toggle moves, and only when the
acknowledge has returned the previous toggle, so a request that timed out is
waited out first. The rx side takes the bus into its own registers in the
cycle in which the third synchronizer stage differs from its acknowledge, two
rx_sclk edges at least after the toggle moved, and the bus does not change
again until the acknowledge has come back. The rx side writes snapshot in the
cycle in which it moves acknowledge, and writes it again only for the next
request. The core takes snapshot into read_data in the cycle in which the
synchronized acknowledge equals its toggle, two core_clk edges at least after
the move, and opens the next request only after that. STATUS bit 2 (training)
is the inverse of the synchronized aligned bit.

The IDDRX2F reset input is driven by gear_reset in core_clk with no
synchronizer. The start sequence releases it only while ECLKSYNCB holds the
edge clock stopped, 8 core cycles before STOP is released, so no edge of either
gearing clock comes near the release.

Resets
======

The link has two resets in rx_sclk. The framing side (training, alignment,
the block check with its error bits and the block in progress) takes the rx
reset and the clock loss. The store side (E(c), R(c) and the missed flags,
write pointers, records and their queues, both release sides with their
stores, output queues and T(c), the counters and the register handshake)
takes core_rst_n only, released on rx_sclk. The bridges' inbound FIFOs take
the same core reset on their rx side, so an rx reset alone leaves them
alone.

A reset of the rx domain alone (rx_rst_n low, or rx_clock_lost) acts on the
candidate tables as a loss of alignment does. It clears training, framing
and the block in progress, and both error bits become unknown. A block whose
trailer the check had taken is in the store with its record, because a good
trailer moves the write pointer and forms the record in one store-side
cycle. The store side sees the framing side enter reset and sets a cut for
both candidates, which waits behind the records already queued. An abandoned
block keeps the tag restart of its header, because the store side holds that
flag until the block has an outcome. The stored blocks therefore leave whole
once rx_sclk runs, and after them each candidate's open TU is completed as
damaged and resync is set. E(c), R(c) and T(c) are kept. An upstream that
kept sending while the link retrained shows a gap at its first header after
the reset, which is counted as missing, and its first descriptor releases a
lost report from T(c) for the TUs sent meanwhile. An upstream that restarted
sets ``rst`` in its first block and starts its candidate afresh. cand0_valid
and cand1_valid follow the store side, so words keep leaving during an rx
reset, and no word is offered while the store side is in reset.

rx_rst_n is passed through two flops on rx_sclk before it resets the framing
side, so that reset is asserted just after a clock edge and the store side,
which samples framing signals, never sees them change between edges. The
clock loss needs no such step, because it is asserted only after 64 core
cycles without an rx_sclk edge. If rx_sclk never returns, the stored words,
the words in the inbound FIFOs and a TU partly delivered to an engine wait,
and only a core reset clears them. After the release, training starts again
from tap 0 and needs bursts as derived above. Lane registers are part of the
training logic and read 0 until the lanes are trained again. The register
bus keeps working through an rx reset while rx_sclk runs, and a read in the
first cycle after the reset ends is served normally.

A core reset alone retrains the link fully. The clock monitor restarts with
the gearing start sequence, which resets CLKDIVF and the IDDRX2F cells and
asserts rx_clock_lost, so the rx domain is held in reset as above until the
first rx_sclk edge after the sequence. The lanes then train again on the
next bursts, up to 963 us as derived above, and the stores, records,
output queues, counters, lane registers and register handshake start from
zero. A read in the first
core cycle after the reset is served, with data 0 while rx_sclk is stopped.
The specification's table says only that the receive link resyncs each
candidate at its next block. The full retrain is kept because the start
sequence lives in core_clk: a core reset can follow a restart of the core
PLL, and a divider released outside the sequence can start out of step with
the edge clock, which would shift every word.

Interpretations
===============

The specification leaves these points open, and the link follows the C++
model on each.

* A header whose CRC checks but whose length is 0 or above 256 is skipped and
  not counted.
* Where rule 5 judges the room is left to the design. A block can also be
  refused at the payload word that finds the store full (`Refused blocks`_).
* E(c) is set at the header of an admitted block (rule 5), so a block
  abandoned when alignment is lost still counts as received.
* A refused block updates R(c), because rule 5 sets R(c) before it refuses.
* A CRC failure with ``err`` set counts as a CRC error only.

Verification
============

The testbench in ``tests/rx_link/`` runs the whole link, with the behavioural
models of the four primitives in ``sim/ecp5/``, under Verilator with timing.
The transmitter and the reference receiver are the C++ model's
``LinkTransmitter`` and ``LinkReceiver``. The pads are driven at 480 Mb/s with
a fixed skew per lane of up to two bit periods, 0 to 120 ps of jitter on every
edge and a bit period that wanders between 2080 and 2086 ps. The transmitter
sends blocks only after the receiver has aligned, so the receiver sees the
first block of each candidate.

The reference takes the words that leave the alignment stage, 272 words
late, with the same alignment losses and the same admission decision at
every header, because neither the point where a retrain hits the stream nor
the room in the store is defined by the specification. The lag covers a
whole block, so a block refused at a payload word changes its decision
before the reference reaches the header. At an rx reset or a clock loss the
reference takes exactly the words that the check had brought to a block
outcome and then loses alignment without counting it, so it keeps its
candidate tables, and the stored blocks must still arrive. At a core reset
the words not yet sent are dropped from the expected stream. A separate
check compares every aligned word with the word sent, starting at the marker on which the
receiver aligned. Every output word is compared with the reference, and the
counters with the reference totals at the end. A counter that reads 0xFFFF is
only checked to be no larger than the reference total. A model in the
testbench counts the events at the inputs of the counter store. Every
counter read of the counters and waiting cases must return no more than the
model's count at the acknowledge. Header errors, realignments and training
failures wait in counts that the read adds, so a read of one of them must
return at least the model's count before the cycle in which the read takes
its RAM slot. The events of the other counters may still be in the store's
input stages, so their bound is the count three cycles before the slot.
A time to the first payload word is taken at the first word written into a
store after the disturbance, because blocks stored before it still leave
meanwhile. ``make -C tests/rx_link check`` runs the cases below, two at a
time, and prints the totals. A case that fails and is listed with its reason
in ``tests/rx_link/known_misses.txt`` is reported as a known miss and does
not fail the check. A listed case that passes is reported, so that its line
can be removed.

================  ===========================================================
Case              Content
================  ===========================================================
faults            drop, header bit, payload bit, trailer flag, payload error,
                  sequence skip, truncated block and transmitter restart,
                  with the bridge ready 97% of cycles
clock_stop        forwarded clock stopped for 3 us in mid-traffic,
                  transmitter restarted, read with rx_sclk stopped, time
                  measured
rx_reset          rx_rst_n pulsed at full load (bursts only), read in the
                  first cycle after the reset, time measured
rx_reset_lost     rx_rst_n pulsed at full load while both candidates keep
                  sending. One lost report of each candidate must name
                  every TU that started in a block sent before the marker
                  on which the link aligned again
rx_reset_restart  transmitter restarted at full load, and rx_rst_n pulsed
                  while the first admitted block with ``rst`` is open, so
                  the tag restart must survive the abandoned block
core_reset        core_rst_n pulsed at full load, counters cleared, read in
                  the first cycle after the reset, time measured
overflow          candidate 0 bridge not ready for 4,000 words at full load
overflow_short    the same with blocks of 1 to 4 words, which fill the
                  record queue's block RAM
retrain           retrain requested over the register bus, realignment count
matched           every lane with the same skew, no jitter and a steady bit
                  period, then a retrain on bursts only, time measured
matched_jitter    every lane with the same skew and 0 to 120 ps of jitter
restart_dropped   restart block with ``err`` set on candidate 0 and with a
                  payload bit error on candidate 1 (case
                  ``restart_block_dropped.txt``)
restart_lost      restart whose block carrying ``rst`` is dropped on
                  candidate 0 and unreadable on candidate 1, with a TU open
                  from the old stream (``restart_first_block_lost.txt``)
error_unknown     rst block with ``err`` dropped before any block arrived,
                  and a flipped trailer flag with ``err`` clear and with
                  ``err`` set (``error_bit_unknown.txt``)
retrain_open      retrain with a TU open, once between blocks and once
                  inside a block, with no block sent during training
                  (``retrain_open_tu.txt``)
refused_wrap      a block refused for a full store, and the next block of
                  the candidate numbered so that its sequence number matches
                  E(c) (``refused_blocks_seq_wrap.txt`` with one refusal);
                  the run of refusals and the admission of the next block
                  are checked
counters          every counter and LINK read 60 times in traffic with
                  faults and short blocks, two sequence jumps of 60,000 that
                  saturate the missing count, a clear and a retrain
waiting           four bursts of 640 headers with a bad CRC between blocks,
                  two per candidate, with the candidate's header error
                  counter read 24 times during each burst, of which at
                  least 72 reads must find header errors waiting
header_length     a header with a good CRC and length 0 on candidate 0,
                  and one with length 257 to 511 on candidate 1, between
                  good blocks. Header errors must read 0 for each
                  candidate, and exactly the TUs that started in the two
                  blocks must come out in lost reports and TUs lost
group_jitter      the lanes in two groups, placed as ``group_jitter.txt``
                  gives (data transitions 1317 or 1956 ps into the bit
                  slot, seven lanes a bit late), each group with its own
                  uniform jitter of up to 60 ps either way drawn at every
                  bit, run with seeds 1 to 32. Every seed must align
                  within 963 us of the first word sent and read STATUS 0x2
planted           one output word corrupted, which the check must report
header_length     good-CRC headers of length 0 (candidate 0) and 257 to 511
                  (candidate 1) between good blocks, which must leave
                  counter 1 at the model's count
burst             candidate 0 alone with 256-word blocks back to back and
                  the bridge ready, no block may be refused
short_blocks      candidate 0 alone, 12 TUs of 32x32, each in a block of
                  200 to 249 words, 4 to 8 blocks of 1 to 3 words straight
                  behind it and a block with the rest, no block may be
                  refused
one_word_blocks   each candidate in turn sends a 32x32 TU as a block of 200
                  words, 16, 17, 26 or 40 blocks of one word straight
                  behind it and a block with the rest. The reference admits
                  every block, so none may be refused, the overflow count of
                  each candidate must read 0 and every TU must leave exact
``plants.txt``    each RTL fault listed, built into a simulation of its own,
                  must fail its case: a header error read that leaves out
                  the waiting count and drops it, one that leaves it
                  waiting, release sides that take the rx reset
                  (rx_reset), the tag restart of an abandoned block left
                  out at an rx reset (rx_reset_restart), a store write
                  without the overrun check
                  (overflow), a good-CRC header of bad length counted as a
                  header error (header_length), a room without the credit
                  of the block being read (burst) and a record block RAM
                  addressed as 16 entries (overflow_short)
================  ===========================================================

``make -C tests/rx_link full-length`` runs refused_wrap at the length of the
case file, with 65,536 blocks of candidate 0 refused in a row
(``+refused_blocks=65536``). The transmitter then skips no sequence number,
so the block after the run carries the number that E(0) expects. The run
passes, exactly 65,536 blocks refused in a row and the next one admitted,
in 2 h 33 min (``runs/full-length.md``).

Record queue proof
------------------

``make -C formal/rx_queue check`` proves the record queue with SymbiYosys
on the RTL as read by read_slang, by k-induction of depth 6 with yices. One
harness wraps a release side, the other the check with both release sides
connected as in ``rdoq_rx_fabric``. The harnesses state the invariants that
make the properties inductive. The check prints a line for each task and
fails when sby, ABC or yices is missing or a task is not decided as
expected, a time-out after 900 s included.

=====================  ========================================================
Task                   Proven or shown
=====================  ========================================================
bound                  no push finds the block RAM full, the block RAM holds
                       at most 499 records and the small queue at most 16,
                       assuming at most 513 records held
order                  the k-th record taken is the k-th pushed, with its
                       contents, under the same assumption
words                  the 513 records and everything of bound and order,
                       from the check side's contract instead (the pushed
                       records' words at most 512 ahead of read_position, and
                       a record without payload only into an empty queue);
                       taking a record sets read_limit to the end of its words
store                  that contract on the check side, and that each payload
                       record covers exactly the words written since the one
                       before it and no store write lands on an unread word
reach, passage,        covers showing that the assumptions admit a record
spacing                taken through the small queue (step 4) and through the
                       block RAM (step 47), and two records one cycle apart
                       (step 10)
=====================  ========================================================

Both block RAMs of a release side have their read data cut, so a read may
return any value, except at one freely chosen address of the record block RAM
in order and words, which is modelled exactly. In store the header CRC-8 and
the CRC-32 are cut as well, and the link words and the bridge's ready are free
inputs. Each cut only adds behaviour. For the record that it follows, words
assumes what it proves of every record, that the record ahead was read exactly
up to the followed record's start and that this start lies within 512 words of
read_limit, so that part is an induction over the records. The store task
assumes a reset in the first cycle, that a store-side reset holds the framing
side in reset (a core reset sets rx_clock_lost at once through the clock
monitor), and two release-side facts of the cycle before that words proves.
words uses the properties of store in the same cycle and store uses those of
words one cycle late, so in the first cycle in which any failed, those of
store would still hold and then those of words would too. That joining step is
argued and not checked by a tool.

Five faults, each built into a copy of its RTL file, must fail their proofs
and break a property in a trace from reset: the small queue's room flag at
15 claims (queue_bound at step 23), a direct write beside a refill in flight
(a record lost at step 21), a record block RAM of 256 entries (spill_room in
a 600-cycle simulation at cycle 283, where the RTL as written peaks at 497
records), a record end one word short (read_exact at step 4) and a
queue_idle that ignores records_held (empty_for_cut at step 14). The whole
check takes about 3 minutes with ``make -j4`` and runs in CI.

Progress, the contents of the words, training and alignment are not proven.
The proofs use the ASIC view of the block RAMs, not their DP16KD mapping.
With a store-side reset alone, while framing goes on, a block whose header
came during the reset would be recorded as one word long, so the bound rests
on the reset wiring of the link.

Timing and resources
====================

``make -C tests/rx_link -j2 ooc`` synthesizes ``rdoq_rx_fabric`` with
``synth_ecp5 -nowidelut`` and places and routes it out of context at 160 MHz
for both clocks with ``--placer static``, seeds 1 and 2 side by side, and
prints the figures of each seed. The target fails the make when a clock
misses 160 MHz. The run record is ``runs/rx-link-ooc.md``.

The store of each release side reads through the block RAM's output register,
because the read latch alone has a clock to output of about 5 ns. Control
decisions that feed many registers are taken from registered flags: the
sequencer state is one-hot, the move compares, the stage end, the end of the
wait for a training word and the slot classification flag are registered, the
counter store grants reads a cycle ahead, and the check applies its records a
stage after the block outcomes. The record queue takes its room, direct-write
and block RAM occupancy flags from registers, and counts the records that it
holds in a claim pointer, so a pop only moves the head pointer and reaches no
adder. The marker search registers each lane's slip unconditionally and
applies the lane's hit a stage later.

The training word count has no carry chain. The 0x5 and 0xA classes are
registered beside the nibbles, each group of four lanes is registered as a
level (at least one, two, three or four lanes on a training nibble), and
train_now is an OR of AND terms over the levels of the four groups. Groups 0
and 1 hold the even lanes and groups 2 and 3 the odd ones, so during a fine
stage the count of the half that is not searched is the pair level of its two
groups and no lane is masked. Added on carry chains, the count held rx_sclk to
149.99 and 154.25 MHz. The sequence match is an equality test against E(c),
because a zero test of the gap behind its subtraction held seed 2 to
154.85 MHz. The store overrun flag is registered from the words held a cycle before,
so its subtraction and compare stay out of the paths of the flag's users.

Results
-------

The figures below are from ``make -C tests/rx_link check`` and ``make -C
tests/rx_link -j2 ooc`` on the RTL that this page describes. Cells are LUT4
plus 2 per CCU2C plus 6 per distributed RAM, as nextpnr packs them.

=========================================  ===================  ================
Item                                       Result               Target
=========================================  ===================  ================
every case of the table above              pass                 pass
one_word_blocks, blocks refused            0                    0
header_length, header errors               0 each               0
group_jitter, seeds aligned in 963 us      32                   all 32
planted output fault                       caught               caught
planted RTL faults of ``plants.txt`` (8)   caught               caught
clock return to first payload word         68 us                1 ms
rx reset alone to first payload word       666 us               1 ms
core reset alone to first payload word     665 us               1 ms
matched lanes, retrain to first word       591 us               1 ms
matched lanes with jitter, the same        591 us               1 ms
counter read at the link's bus             9 to 10 core cycles
rx_sclk out of context, seeds 1 and 2      168.89, 172.65 MHz   160 MHz
core_clk out of context, seeds 1 and 2     263.50, 260.15 MHz   160 MHz
LUT cells (TRELLIS_COMB)                   4,466                2,500 planned
LUT4, CCU2C                                3,404, 356
Flip-flops                                 3,548
DP16KD                                     6                    6 planned
Distributed RAM (TRELLIS_DPR16X4)          58
=========================================  ===================  ================

=========================  ======  ======  ===  ======  =======
Module                     LUT4    CCU2C   DPR  FF      Cells
=========================  ======  ======  ===  ======  =======
``rdoq_rx_train``          1,457   74      2    1,540   1,617
``rdoq_rx_check``          833     78      0    667     989
``rdoq_rx_release``, each  255     77      22   347     541
``rdoq_rx_regs``           582     46      12   618     746
``rdoq_rx_clock_monitor``  31      4       0    19      39
=========================  ======  ======  ===  ======  =======

The module figures come from a synthesis with the hierarchy kept
(``read_slang --keep-hierarchy``, ``synth_ecp5 -nowidelut -noflatten``) of
the RTL that this page describes. The unit is 1.8 times the planned LUT
count. The work that every lane does in every
word takes about 830 LUT4 (the deskew select about 180, the bit slip select
about 140, the marker search about 140 and the search state with its results
about 370), and the CRC-8 and CRC-32 of a 64-bit word per cycle about 430. No
function is cut to approach the plan.
