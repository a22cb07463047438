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
     - open
   * - R2
     - A lambda write at group 20 of a 64-group TU mixes two tables in one
       TU, and the trace cannot show where the change took effect.
     - high
     - Shadow banks committed at each engine's next TU start, epoch in
       result and trace records.
     - open
   * - R3
     - Capture writes 1.49 Gb/s and readback reads at most 1.31 Gb/s, so a
       64 MB readback of a live ring mixes two captures.
     - high
     - Readback only from a frozen ring with latched end pointer and wrap
       count. A request during capture is refused.
     - open
   * - R4
     - The clock monitor's toggle was reset with the rx domain and froze.
       With it outside, a one-sided FIFO reset left 3,136 entries visible.
     - high
     - Monitor on a free-running divider that no reset touches. A reset on
       either side empties both sides through a handshake.
     - open
   * - R5
     - A bit error clears a trailer's payload-error flag and the payload
       CRC still passes, so a bad block leaves as good.
     - medium
     - The CRC-32 covers the payload and the trailer flags. A disagreement
       with the next header's copy is a protocol error.
     - open
   * - R6
     - Scale, distortion weight and lambda weight as lane operands need six
       products per lane, against three.
     - medium
     - Lane arithmetic fixed in the specification with three products.
       Lambda folded into the rate tables.
     - open
   * - R7
     - 21 frames of trace hold records and an input CRC only, and the input
       cannot be stored at 5.97 Gb/s.
     - medium
     - Replay over the stimulus that produced the trace, matching records
       by tag, group and input CRC.
     - open
   * - R8
     - With 4x4 TUs a level buffer holds 1,024 TUs, whose records need
       64 Kb with no block RAM left.
     - medium
     - A 256-entry record store per level buffer and a 256-entry descriptor
       queue per tile buffer. The engine stalls at 256 resident TUs.
     - open

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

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
     - open
   * - S2
     - With matrix entries 16 and 32 two lanes have steps S and 2S, and
       costs in level units add unlike units.
     - high
     - Costs are in units of the flat step for every position. A
       distortion weight is a lane operand from the first release, applied
       by the second and third products, and set to 1.0.
     - open
   * - S3
     - A 0.5 us stop of the upstream clock is shorter than the monitor's
       64-cycle window, the upstream gearing restarts two bits away, and
       the receiver never retrains.
     - high
     - The receiver checks the marker of every burst and retrains after a
       misaligned marker or 30,000 words without an aligned one.
     - open
   * - S4
     - A 4x4 diagonal TU with K = 2 has a nonzero level at scan position 1
       in raster word 1, so a raster packer that stops at K loses it.
     - medium
     - Raster order sends every word with levels after K set to zero. The
       record carries the TU size and the order.
     - open
   * - S5
     - With blocks numbered per link, a corrupt header hides which
       candidate lost data.
     - medium
     - Blocks are numbered per candidate and the receiver checks one
       expected sequence number per candidate.
     - open
