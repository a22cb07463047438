Design review
#############

The plan was reviewed before design work against the requirements alone.
Each finding below was shown on a concrete case. The last column names the
test or run that covers the fix and says what it leaves uncovered. The
top-level scenarios named here are those of ``make -C tests/top check``,
which passes all 14 of them.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every TU 4x4. One candidate needs 11.664 M groups/s times 5 words,
       58.3 M words/s, against one word per 54 MHz cycle (54 M/s). Raster
       words of wide TUs all fell in one bank.
     - high
     - Two words per core cycle on every core-side path (144-bit bridge
       ports), bank (row + group column) mod 4, descriptors in their own
       queue.
     - top-level full_rate_4x4 scenario: 400 4x4 TUs per candidate at the
       full link rate, every TU exact, inbound high-water marks of 34
       words. At full length (``make -C tests/top full-length``, outside
       CI, ``runs/full-length.md``) 129,600 TUs per candidate are exact
       with inbound marks of 34 and 39 words of 2,048. The 194,400 TUs of
       a 4:2:0 frame and seeds other than 1 were not run.
   * - R2
     - A lambda write at group 20 of a 64-group TU mixes two tables in one
       TU, and the trace cannot show where the change took effect.
     - high
     - Shadow banks committed at each engine's next TU start, epoch in
       result and trace records.
     - top-level table_commit scenario: a rate table entry written and
       committed in both engines while TUs are in flight, 12 and 11 TUs at
       epoch 0 then 108 and 109 at epoch 1, every TU exact for its epoch.
       Lambda enters only through the tables, so no separate lambda write
       exists. No test writes a second commit while one is pending.
   * - R3
     - Capture writes 1.49 Gb/s and readback reads at most 1.31 Gb/s, so a
       64 MB readback of a live ring mixes two captures.
     - high
     - Readback only from a frozen ring with latched end pointer and wrap
       count. A request during capture is refused.
     - top-level trace_wrap scenario: a 4,096-word ring wrapped twice by
       5,100 records, a TRACE command during the capture answered with
       status 1 and no words, the newest 2,048 records read back after the
       stop and replayed identically. Trace unit testbench, wrap run (a
       readback request refused during capture). The full 64 MB ring is
       captured and read back only in the trace unit testbench's rate run,
       without a wrap.
   * - R4
     - The clock monitor's toggle was reset with the rx domain and froze.
       With it outside, a one-sided FIFO reset left 3,136 entries visible.
     - high
     - Monitor on a free-running divider that no reset touches. A reset on
       either side empties both sides through a handshake.
     - top-level clock_stop scenario (realigned 68.4 us after the clock
       returned) and resets scenario (rx, tx, sdram and usb each reset
       alone in mid-traffic, with a register read behind each release,
       and every TU sent while the link retrains after the rx reset named
       by a lost report).
       The access in the first cycle after a reset is made in the unit
       testbenches: speed bridge (each side reset alone six times with a
       transfer in that cycle), receive link (rx_reset and core_reset
       cases), transmit link, trace unit, tile and level buffers, engine,
       register decoder and host bridge. The top level makes none in that
       exact cycle, and no test reads a transmit register in it.
   * - R5
     - A bit error clears a trailer's payload-error flag and the payload
       CRC still passes, so a bad block leaves as good.
     - medium
     - The CRC-32 covers the payload and the trailer flags. A disagreement
       with the next header's copy is a protocol error.
     - top-level faults scenario (a flipped trailer flag drops the block,
       every TU exact against the model), model link tests, link protocol
       model
   * - R6
     - Scale, distortion weight and lambda weight as lane operands need six
       products per lane, against three.
     - medium
     - Lane arithmetic fixed in the specification with three products.
       Lambda folded into the rate tables.
     - engine synthesis: 48 MULT18X18D per engine and 23,822 LUT
       equivalents synthesized alone, against an estimate of 15,000 (see
       the known issues). The specification's sizing of the quantization
       matrices derives the later change's table and growth, which is not
       built.
   * - R7
     - 21 frames of trace hold records and an input CRC only, and the input
       cannot be stored at 5.97 Gb/s.
     - medium
     - Replay over the stimulus that produced the trace, matching records
       by tag, group and input CRC.
     - top-level trace scenario: 5,100 records of 240 TUs captured from
       link traffic, read back over USB and replayed against the model by
       tag, group and input CRC, all identical and in the model's order
       for each engine. The trace_wrap and trace_usb_reset scenarios replay
       their read-back records the same way. The replay runs in the
       testbench against the model library. The model tool's replay
       command is tested by the model smoke test only. The inject
       scenario replays the trace of a run with test tiles (5,419 records,
       2,720 of them from injected tiles). The optional capture of input
       words is not built.
   * - R8
     - With 4x4 TUs a level buffer holds 1,024 TUs, whose records need
       64 Kb with no block RAM left.
     - medium
     - A 256-entry record store per level buffer and a 256-entry descriptor
       queue per tile buffer. The engine stalls at 256 resident TUs.
     - top-level stall_256 scenario: the transmit side is held in reset
       until level buffer 0 holds 256 TUs and the engine stalls, then all
       700 TUs of each candidate are exact. The unit report of the image
       of 9effa33 gives 34 EBR for the two tile buffers and 34 for the two
       level buffers, as planned.
   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A Gray pointer stepping 001, 011, 010 with bit 1 on a 17 ns route
       and bit 0 on a 1 ns route is sampled as 000 at 12 ns. Every route
       meets the one-period bound.
     - high
     - The arrival skew between the bits of each Gray pointer is bounded to
       less than one source clock period, as well as the delay bound.
     - speed bridge testbench, gray-pointer skew case (a false pointer in
       471 of 800 runs above the skew bound, none below). The routed check
       of ``make pnr`` bounds the skew of every gray pointer and is tested
       by ``make -C tests/crossings check``. It met on the routed image of
       55da490 (worst skew 1.91 ns). The corrected image is not routed.
   * - S2
     - With matrix entries 16 and 32 two lanes have steps S and 2S, and
       costs in level units add unlike units.
     - high
     - Costs are in units of the flat step for every position. A
       distortion weight is a lane operand from the first release, applied
       by the second and third products, and set to 1.0.
     - model tests of the lane arithmetic with weights, engine synthesis
       with P2 and P3 as hard products
   * - S3
     - A 0.5 us stop of the upstream clock is shorter than the monitor's
       64-cycle window, the upstream gearing restarts two bits away, and
       the receiver never retrains.
     - high
     - The receiver checks the marker of every burst and retrains after a
       misaligned marker or 30,000 words without an aligned one.
     - top-level short_stop scenario: a 0.5 us stop with the gearing two
       bits away, realigned 269.5 us after the clock returned
   * - S4
     - A 4x4 diagonal TU with K = 2 has a nonzero level at scan position 1
       in raster word 1, so a raster packer that stops at K loses it.
     - medium
     - Raster order sends every word with levels after K set to zero. The
       record carries the TU size and the order.
     - level buffer testbench against the model in both orders, model
       format tests of raster padding
   * - S5
     - With blocks numbered per link, a corrupt header hides which
       candidate lost data.
     - medium
     - Blocks are numbered per candidate and the receiver checks one
       expected sequence number per candidate.
     - receive link testbench (faults case) and the top-level faults
       scenario, one expected sequence number per candidate

Model check of the link
=======================

The Murphi models of the link protocol and of the receive block checker
found the following in the receive rules as first written. The run record
and the models are described in the link protocol model check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The first block after a transmitter reset carries ``rst`` and is
       dropped for ``err``. The next block resyncs past its first descriptor
       and no lost report names the TU that was in the dropped block.
     - high
     - Tags start at 0 after a reset and a restart sets T(c) to 0.
     - protocol model, counterexample case restart_block_dropped, receive
       link testbench restart_dropped case
   * - M2
     - The transmitter resets and its first block is lost. The next block's
       sequence number matches E(c), so its words complete a TU of the old
       stream.
     - high
     - A 3-bit restart epoch in every header. A change of epoch restarts
       the candidate as ``rst`` does.
     - protocol model, counterexample case restart_first_block_lost,
       receive link testbench restart_lost case
   * - M3
     - Alignment is lost with a TU open. The TU is completed as damaged but
       resync is not set, so the next block's coefficient word is taken as
       a descriptor.
     - high
     - A retrain abandons the block in progress, sets resync on both
       candidates and makes the error bits unknown.
     - protocol model, counterexample case retrain_open_tu, receive link
       testbench retrain_open case
   * - M4
     - After a lost ``rst`` block or a CRC failure the stored error bit is
       stale, and a correct transmitter is counted as a protocol error.
     - low
     - The stored error bit can be unknown, and rule 4 is skipped while it
       is.
     - protocol model, counterexample case error_bit_unknown, receive
       link testbench error_unknown case
   * - M5
     - Refused blocks leave E(c) unchanged. After 2^16 refusals the next
       block looks continuous.
     - medium
     - A refused block sets a missed flag, and the next admitted header is
       treated as a gap.
     - exploratory block-checker run, counterexample case
       refused_blocks_seq_wrap, receive link testbench refused_wrap case
       with one refusal, and at full length with 65,536 blocks refused in
       a row (``make -C tests/rx_link full-length``, outside CI)

Findings during design
======================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - In an 8x8 TU, word 1 of row r and word 0 of row r + 1 both fall in
       bank (r + 1) mod 4, so a pair of adjacent raster words collides.
     - medium
     - The tile buffer holds each even word until its odd neighbour
       arrives and writes aligned pairs.
     - tile buffer testbench, bank and slot of every word
   * - D2
     - The level buffer marked the last word of a damaged TU with the dmg
       flag, so the transmitter set ``err`` and the downstream board
       dropped the whole block with its good TUs.
     - high
     - Outbound words keep dmg clear. Damage travels in the result record.
     - top-level faults scenario (every TU exact against the model)
   * - D3
     - With every lane at the same skew (a matched cable) the receiver's
       coarse tap search never completes.
     - high
     - The training controller counts matched lanes as trained and aligns
       only on a marker that follows training bits.
     - top-level matched scenario
   * - D4
     - With the level buffer full for a long time the engine's output
       queue overflows, because its credit allows for the pipeline but not
       for a stalled head.
     - high
     - The queue credit counts the two slots that follow every TU.
     - top-level stall_256 scenario (256 TUs resident, engine stalled,
       every TU exact after the transmit side is released), engine
       testbench hold runs
   * - D5
     - A candidate that runs alone at the full link rate (the other has
       nothing to send) delivers 120 M words/s against the 108 M words/s of
       its core-side path (90 M words/s for 4x4 TUs), and after at least
       210 us (about 128 us for 4x4 TUs) the receive link refuses blocks.
     - medium
     - No change to the design. The limit is stated in the specification's
       core-side rates, and the faults case runs the link at 86% so that
       its single-candidate tail stays inside it.
     - top-level faults scenario at 86% of the link rate (overflow
       counter 0, every TU exact), single_overflow (a lone candidate at the
       full rate, every refusal reported) and single_overflow_onset (first
       refusal of 4x4 TUs 125.3 us into the burst, checked against 128 us
       within 10%)
   * - D6
     - A candidate sends a 200-word block and then one-word blocks right
       behind it. Every block needs a record, and the long block keeps its
       record until its words leave at the core-side rate, so a 16-record
       queue refused 2 to 26 of 16 to 40 one-word blocks that fitted in the
       store, and their TU left damaged.
     - high
     - A block is admitted on the store's room alone. Behind its 16-entry
       queue each candidate keeps 512 records in one EBR, one for every
       store word, so the queue cannot fill before the store. The receive
       link takes 6 EBR instead of 4 and the image 178 of 208, which leaves
       the 30 that the per-position quantization matrices need.
     - receive link one_word_blocks, short_blocks and overflow_short (202
       records held at the peak), a simulation assertion on a push into a
       full queue, and the record queue proof (no push into a full queue,
       records in push order)
