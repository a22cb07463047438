Design review
#############

The plan was reviewed before design work against the requirements alone.
Each finding below was shown on a concrete case. The last column names the
test or run that covers the fix, or says that it is still open.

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
     - top-level testbench, full_rate_4x4 case: 400 4x4 TUs per candidate
       at the full link rate, inbound high-water mark 34 words, no loss.
       At full length (``make -C tests/top full-length``, 129,600 TUs per
       candidate, outside CI) every TU is exact with inbound high-water
       marks of 34 and 39 words. The first full-length run failed, because
       the level buffer refused every beat after a commit and an engine
       took a 4x4 TU only every 5.6 core cycles; the level buffer now
       refuses only a second commit (``runs/full-length.md``).
   * - R2
     - A lambda write at group 20 of a 64-group TU mixes two tables in one
       TU, and the trace cannot show where the change took effect.
     - high
     - Shadow banks committed at each engine's next TU start, epoch in
       result and trace records.
     - top-level testbench, table_commit case: a rate table written and
       committed in flight, 12 and 11 TUs at epoch 0 then the rest at
       epoch 1, every TU exact for its epoch
   * - R3
     - Capture writes 1.49 Gb/s and readback reads at most 1.31 Gb/s, so a
       64 MB readback of a live ring mixes two captures.
     - high
     - Readback only from a frozen ring with latched end pointer and wrap
       count. A request during capture is refused.
     - trace unit testbench (ring wrap, stop, readback, a readback
       refused during capture). Not yet run through the top level.
   * - R4
     - The clock monitor's toggle was reset with the rx domain and froze.
       With it outside, a one-sided FIFO reset left 3,136 entries visible.
     - high
     - Monitor on a free-running divider that no reset touches. A reset on
       either side empties both sides through a handshake.
     - top-level testbench, clock_stop case (realigned 68 us after the
       clock returned) and resets case (each domain alone in mid-
       traffic), speed bridge testbench (each side reset alone six times
       with a transfer in the first cycle after)
   * - R5
     - A bit error clears a trailer's payload-error flag and the payload
       CRC still passes, so a bad block leaves as good.
     - medium
     - The CRC-32 covers the payload and the trailer flags. A disagreement
       with the next header's copy is a protocol error.
     - top-level testbench, faults case (a flipped trailer flag drops the
       block, output exact against the model), link model tests, protocol
       model
   * - R6
     - Scale, distortion weight and lambda weight as lane operands need six
       products per lane, against three.
     - medium
     - Lane arithmetic fixed in the specification with three products.
       Lambda folded into the rate tables.
     - engine synthesis: 48 MULT18X18D per engine. The LUT figure is
       three times the estimate, see the known issues.
   * - R7
     - 21 frames of trace hold records and an input CRC only, and the input
       cannot be stored at 5.97 Gb/s.
     - medium
     - Replay over the stimulus that produced the trace, matching records
       by tag, group and input CRC.
     - model tool replay, tested by the model smoke test. A trace
       captured in the top-level testbench has not been replayed yet.
   * - R8
     - With 4x4 TUs a level buffer holds 1,024 TUs, whose records need
       64 Kb with no block RAM left.
     - medium
     - A 256-entry record store per level buffer and a 256-entry descriptor
       queue per tile buffer. The engine stalls at 256 resident TUs.
     - top-level testbench, stall_256 case: the transmit side is held in
       reset until level buffer 0 holds 256 TUs and the engine stalls,
       then every TU is exact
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
       471 of 800 runs above the skew bound, none below). The routed skew
       check is not written yet.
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
     - top-level testbench, short_stop case: a 0.5 us stop with the
       gearing two bits away, realigned 269 us after the clock returned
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
     - receive link testbench and the faults case of the top-level
       testbench, one expected sequence number per candidate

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
     - protocol model, counterexample case restart_block_dropped
   * - M2
     - The transmitter resets and its first block is lost. The next block's
       sequence number matches E(c), so its words complete a TU of the old
       stream.
     - high
     - A 3-bit restart epoch in every header. A change of epoch restarts
       the candidate as ``rst`` does.
     - protocol model, counterexample case restart_first_block_lost
   * - M3
     - Alignment is lost with a TU open. The TU is completed as damaged but
       resync is not set, so the next block's coefficient word is taken as
       a descriptor.
     - high
     - A retrain abandons the block in progress, sets resync on both
       candidates and makes the error bits unknown.
     - protocol model, counterexample case retrain_open_tu
   * - M4
     - After a lost ``rst`` block or a CRC failure the stored error bit is
       stale, and a correct transmitter is counted as a protocol error.
     - low
     - The stored error bit can be unknown, and rule 4 is skipped while it
       is.
     - protocol model, counterexample case error_bit_unknown
   * - M5
     - Refused blocks leave E(c) unchanged. After 2^16 refusals the next
       block looks continuous.
     - medium
     - A refused block sets a missed flag, and the next admitted header is
       treated as a gap.
     - exploratory block-checker run, counterexample case
       refused_blocks_seq_wrap, passed at full length with 65,536 blocks
       refused in a row (``make -C tests/rx_link full-length``)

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
     - top-level testbench, faults case
   * - D3
     - With every lane at the same skew (a matched cable) the receiver's
       coarse tap search never completes.
     - high
     - The training controller counts matched lanes as trained and aligns
       only on a marker that follows training bits.
     - top-level testbench, matched case
   * - D4
     - With the level buffer full for a long time the engine's output
       queue overflows, because its credit allows for the pipeline but not
       for a stalled head.
     - high
     - The queue credit counts the two slots that follow every TU.
     - top-level testbench, stall_256 case (256 TUs resident, engine
       stalled, every TU exact after the transmit side is released)
   * - D5
     - A candidate that runs alone at the full link rate (the other has
       nothing to send) delivers 120 M words/s against the 108 M words/s of
       its core-side path, and after about 210 us the receive link refuses
       blocks.
     - medium
     - No change to the design. The limit is stated in the specification's
       core-side rates, and the faults case runs the link at 86% so that
       its single-candidate tail stays inside it.
     - top-level testbench, faults case (overflow counter read 5 at full
       rate, 0 at 86%)
