RDOQ bit-exact model
####################

The model is a C++17 library (``librdoq_model.a``) and a command-line tool
(``rdoq_model``) built from ``model/``. The library computes every value that
leaves the device: levels, costs, last positions, result records, trace
records and link words. It also contains the upstream transmitter, the
receive block check, an engine stage that joins them, the downstream decoder
and the stimulus generator. The testbench links the library directly, and the
tool drives the same code from text files.

The model has no notion of time. Each unit is a function or a class that
takes words in order and gives words out in order, so a testbench compares
streams per candidate and never cycles.

Building and checking
=====================

.. code-block:: sh

   make -C model              # build/model/librdoq_model.a, build/model/rdoq_model
   make -C model check        # smoke test, tool round trips, committed cases, frame time
   make -C model BUILD=/path  # build elsewhere

The compiler flags are ``-std=c++17 -O2 -Wall -Wextra``. ``make check``
prints one line per failure and ends with ``N passed, N failed``, and it
exits non-zero on any failure. It also runs the smoke test once with a
planted difference and fails unless that difference is reported.

Library
=======

Quantization
------------

``quantize_tu(desc, coeff_raster, tables, operands)`` implements the
Quantization section of the RDOQ subsystem specification. Coefficients and
levels are in raster order. ``operands`` holds a scale and a distortion weight
per raster position. When it is empty, every lane uses ``scale[QP mod 6]``
and a weight of 256, which ``flat_operands(desc)`` also returns. Per-position
operands model the later quantization-matrix change, and with them a level
can reach the 15-bit limit of 32767.

==========================  ==================================================
Member of ``TuResult``      Content
==========================  ==================================================
``levels``                  signed levels, raster order, zero after K
``coded``                   the TU decision
``last_pos``                K as a scan position, 0 when not coded
``cost``                    J in Q8 level units (JZ when not coded)
``cost_mantissa``           m of the result record
``cost_exponent``           e of the result record
``groups``                  one ``GroupTrace`` per group, highest group first
==========================  ==================================================

``scan_to_raster(log2_size, scan, k)`` gives the raster index of scan
position k. Scan 3 is the diagonal scan. The same scan orders the positions
in a 4x4 group and the groups in the TU.

Records and checks
------------------

``encode_descriptor``, ``encode_record``, ``encode_trace``, ``encode_header``
and ``encode_trailer`` build the words of the interface description, and the
matching ``decode_*`` functions take them apart. ``output_words(result,
raster, damaged, epoch)`` gives the result record and its level words.
``lost_record(tag, count, raster, epoch)`` gives the record of a lost report.
``level_word_count(record)`` gives the number of level words that follow a
record. ``crc8_header``, ``crc32_block`` and ``crc16_group`` compute the three
CRCs.

Link classes
------------

The link classes are declared in ``rdoq/link.h``. A link-side word is a
``LinkWord`` with ``data`` (bits 63:0) and the flags ``sot``, ``eot``, ``dmg``
and ``lost``. ``tu_words(words, damaged)`` marks a TU's words with sot and
eot.

``LinkTransmitter`` is the upstream board's transmitter.

================================================  ==============================================
Member                                            Use
================================================  ==============================================
``LinkTransmitter(const TxConfig &)``             block policy, faults, tag stamping
``push(candidate, words)``                        queue link-side words of a candidate (one
                                                  word or a vector)
``uint64_t next()``                               the next link word, TRAIN when idle
``bool busy()``                                   words queued or a block still going out
``std::vector<uint64_t> drain()``                 every word until nothing is queued
``restart()``                                     transmitter reset
``words_sent()``, ``blocks_built(candidate)``     progress
================================================  ==============================================

``TxConfig`` holds a ``BlockPolicy``, a list of ``Fault`` and ``stamp_tags``.
With ``stamp_tags`` set, the transmitter writes its own tag counter into
bits 63:48 of every word with sot, as the upstream board does. The downstream
side of the device keeps the tags of its records, so ``stamp_tags`` is
cleared there.

``LinkReceiver`` applies the receive block check word by word.

================================================  ==============================================
Member                                            Use
================================================  ==============================================
``LinkReceiver(Payload, start_aligned)``          ``Payload::Descriptor`` for the device's
                                                  input, ``Payload::Record`` for the downstream
                                                  decoder
``push(word)``, ``push(words)``                   one or more link words
``output(candidate)``, ``take(candidate)``        link-side words released so far
``counters()``                                    ``RxCounters``
``reset()``                                       receiver reset alone, a loss of
                                                  alignment that keeps E(c), R(c) and T(c)
                                                  and is not counted
``aligned()``                                     a marker has been seen and not timed out
================================================  ==============================================

``EngineStage`` turns one candidate's link-side words into output words.

================================================  ==============================================
Member                                            Use
================================================  ==============================================
``EngineStage(const EngineConfig &)``             engine number, tables, commits, order
``push(word)``, ``push(words)``                   link-side words of one candidate
``output()``                                      result records and level words, link-side
``trace()``                                       trace records in processing order
``results()``                                     the ``TuResult`` of every TU
``records()``, ``epoch()``                        records given out, active epoch
================================================  ==============================================

``EngineConfig`` holds ``engine``, ``tables``, ``commits`` (``TableCommit``
with ``index`` and ``tables``), ``raster``, ``order_changes``
(``OrderChange`` with ``index`` and ``raster``) and ``operands``, a function
that gives the lane operands of a TU. The index of a TU is the number of
records that the stage gave out before it, lost reports included. Both lists
must be sorted by index.

``transmit(words0, words1, config)`` and ``receive(link, payload)`` run a
whole stream through a transmitter or a receiver.

Receive counters
----------------

=================  ============================================================
Counter            Counts
=================  ============================================================
headers            headers accepted (sync, CRC-8 and length good)
header_errors      words with the sync and a bad CRC-8
missing_blocks     sequence number differences (rule 3)
dropped_blocks     blocks dropped for a CRC-32 failure or ``err``
crc_errors         blocks with a CRC-32 failure
error_blocks       blocks with a good CRC-32 and ``err`` set
protocol_errors    ``perr`` disagreements and TU starts away from ``first``
restarts           headers with ``rst``
released_blocks    blocks whose payload was released
damaged_tus        TUs completed as damaged
lost_reports       lost reports released
lost_tus           tags covered by lost reports
markers            markers seen outside blocks
realigns           alignment lost after 30,000 words without a marker
=================  ============================================================

Stimulus
========

``generate(config)`` in ``rdoq/stimulus.h`` gives the TUs of both candidates,
deterministically from ``config.seed``.

=========  ===================================================================
Kind       Content
=========  ===================================================================
mixed      Picture TUs of every size, both components, every scan, QP 0 to 51
           and some above 51, sign hiding on and off. Each TU steps through
           the settings in turn, so 64 TUs cover every combination of size,
           component, scan and sign hiding. The QP steps through 0 to 51
           every 52 TUs, and about one TU in 16 takes a QP from 52 to 63
           instead.
edge       Full-scale TUs (32767, -32768 and both alternating) at QP 0, 22, 51
           and 63, all-zero TUs, single coefficients, sign hiding cases with
           the first and last nonzero levels 3, 4 and 5 positions apart in
           every scan, and the largest levels that flat scales reach (13107).
           Candidate 1 leaves the filled 16x16 and 32x32 TUs to candidate 0.
small      As mixed, with every TU 4x4.
frame      A 1080p 4:2:0 frame. Candidate 0 splits 32x32 blocks where the
           variance is high and candidate 1 splits more often. Each candidate
           has 194,400 groups.
=========  ===================================================================

Picture TUs come from synthetic planes (a sine background, textured discs, a
hard edge and noise). A block is predicted from the row above and the column
to its left (DC, horizontal, vertical or their mean) and the residual goes
through the integer DCT of HEVC at a bit depth of 8. The first stage shift is
log2(N) - 1 and the second log2(N) + 6, each rounded, and the result is
clipped to 16 bits.

The link stream of a stimulus comes from ``LinkTransmitter``. The 4x4-only
stream at full link rate is ``small`` sent with ``fixed:256``, which has no
idle words between blocks.

Default rate tables
===================

Each default entry is 23 times the bin estimate below, rounded half away
from zero (``std::lround``).

===================  =====================  =====================
Entry                Luma (bits)            Chroma (bits)
===================  =====================  =====================
sig[0], sig[1]       0.6, 1.6               0.5, 1.9
level[0..7]          0.6, 1.9, 4.1, 5.1,    as luma
                     6.1, 7.1, 8.1, 9.1
escape[k]            2k + 1                 as luma
sign                 1.0                    1.0
csbf[0], csbf[1]     0.6, 1.4               0.4, 1.8
cbf[0], cbf[1]       1.2, 0.7               0.6, 1.5
lastN[c]             0.9 p + s              0.8 p + s
===================  =====================  =====================

The last position estimate counts p context-coded prefix bins and s bypass
suffix bits of a coordinate c, from the prefix group g of the coordinate.
The prefix has g + 1 bins, or g bins when g is the largest group of the TU
size (2 log2(N) - 1).

==============  ===  ===  ===  ===  =====  =====  ======  =======  =======  =======
Coordinate      0    1    2    3    4-5    6-7    8-11    12-15    16-23    24-31
==============  ===  ===  ===  ===  =====  =====  ======  =======  =======  =======
group g         0    1    2    3    4      5      6       7        8        9
suffix bits s   0    0    0    0    1      1      2       2        3        3
==============  ===  ===  ===  ===  =====  =====  ======  =======  =======  =======

Command-line tool
=================

``rdoq_model COMMAND [OPTIONS]``. Every output file starts with a comment
that gives the command line which wrote it. The tool exits with 0 on
success, 1 when ``replay`` finds a mismatch, and 2 on bad options or bad
input files.

===========  =================================================================
Command      Action
===========  =================================================================
gen          Writes a stimulus: ``--kind mixed|edge|small|frame``, ``--seed N``
             (1), ``--tus N`` per candidate (64, mixed and small only),
             ``--tu0 F`` and ``--tu1 F`` for the TU streams, ``--link F`` for
             the link stream with ``--policy P`` and any number of
             ``--fault F``.
link-tx      Sends ``--tu0 F`` and ``--tu1 F`` to ``--link F`` with
             ``--policy P`` and ``--fault F``. ``--keep-tags`` leaves the tags
             of the input unchanged.
link-rx      Receives ``--link F`` into ``--tu0 F`` and ``--tu1 F``, and writes
             the counters to ``--counters F`` as well as to standard output.
             ``--records`` decodes a downstream link of result records.
run          Runs both engines over ``--link F`` (received first) or over
             ``--tu0 F`` and ``--tu1 F``, and writes ``--out0 F``,
             ``--out1 F``, ``--trace F`` and ``--counters F``. ``--raster``
             starts in raster order, ``--order-at I:scan|raster`` switches at
             TU index I, ``--tables F`` sets the reset tables and
             ``--commit I[:F]`` commits the tables of F (the default tables
             without F) at TU index I. ``--out-link F`` also sends the output
             over a downstream link with ``--out-policy P``.
trace        As run, with ``--trace F`` required.
replay       Runs the model as run does and checks the captured trace
             ``--trace F`` against it (see `Replay`_).
frame        Generates a 1080p frame, runs both engines over it and prints
             the group count and the times. ``--tu0 F`` and ``--tu1 F``
             write its TU streams.
tables       Writes the default tables, each entry scaled by
             ``--percent P`` (100), to ``--out F``.
===========  =================================================================

``run`` prints for each engine the records, coded, damaged and lost TUs and
the groups, and the receive counters when its input is a link stream.

Block policies
--------------

A policy is ``KIND:ARGUMENTS[:IDLE]``, where IDLE is a number of TRAIN words
sent after every block (0 by default).

==================  =========================================================
Policy              Block length
==================  =========================================================
fixed:L             L payload words, or fewer when the queue is shorter
random:A:B:S        uniform from A to B, drawn with seed S
tu:L                up to L words, ending after the last TU that ends inside
                    them when there is one
==================  =========================================================

The transmitter sends blocks of the two candidates in turn while both have
words queued.

Faults
------

A fault is ``KIND:CANDIDATE:BLOCK[:ARGUMENTS]``. BLOCK counts the candidate's
blocks from 0 over the whole run, restarts included, so every fault hits one
block.

============================  ================================================
Fault                         Effect on the link
============================  ================================================
drop:C:B                      the block is not sent, its sequence number is
                              used
header-bit:C:B:BIT            header bit BIT is inverted after the CRC-8
payload-bit:C:B:WORD:BIT      payload word WORD has bit BIT inverted
trailer-flag:C:B              trailer bit 32 (``err``) is inverted after the
                              CRC-32
payload-error:C:B             ``err`` is set with a good CRC-32, and ``perr``
                              of the candidate's next header is set
truncate:C:B:WORDS            WORDS payload words are sent and the rest of
                              the block and its trailer are not
skip-sequence:C:B:N           the sequence number jumps by N before the block
restart:C:B                   the transmitter restarts before the block
============================  ================================================

The outcome of each fault follows from the receive block check.

* drop, and header-bit on a CRC-covered bit, give a sequence gap. The open TU
  is damaged and the TUs whose descriptors were in the block are reported
  lost. A bit inside the sync gives no header error, because the word is no
  longer a header.
* payload-bit, trailer-flag and payload-error drop the block with the same
  damaged and lost TUs, counted as a CRC failure or an error block.
* truncate makes the receiver read the following words as payload, so the
  next block, of either candidate, is lost with it.
* skip-sequence damages the open TU and loses nothing else. The words up to
  the next ``first`` are discarded while the receiver resyncs.
* restart sends a new preamble and ``rst`` on both candidates, and tags
  start again at 0. The rest of a partly sent TU is not sent.

Replay
------

``replay`` computes the model's trace of each engine and walks the captured
trace in order. A captured record is looked up among the model records of
its engine with the same tag and group that come after the last match. The
first of them with the same input CRC is compared in full. When only records
with another input CRC exist, the record is an input mismatch, and when none
exists it is unmatched. The tool prints up to 20 mismatches and a summary
line, then ``PASS`` when every captured record matches exactly and ``FAIL``
otherwise. An empty trace fails. Model records that the capture does not
hold (a partial ring) are not errors.

File formats
============

Every file is text with one value a line in lower-case hex and no prefix.
Everything from ``#`` to the end of a line is a comment, and blank lines are
skipped. A line with a wrong number of digits is an error that names the
file and line.

=================  ======  ====================================================
File               Digits  Content
=================  ======  ====================================================
TU stream (.tu)    18      link-side words of one candidate, bits 71:64 are
                           the flags (bit 64 sot, 65 eot, 66 dmg, 67 lost)
output (.out)      18      link-side words of one engine's output: a result
                           record with sot, its level words, eot on the last
                           word and dmg on the last word of a damaged TU
link (.link)       16      64-bit link words in the order sent
trace (.trace)     16      trace records, engine 0 first, then engine 1
tables             4       90 luma entries then 90 chroma entries, in the
                           register order of the interface description
counters           \-      ``name value`` lines in decimal
=================  ======  ====================================================

Committed cases
===============

``tests/cases/model/`` holds cases written by ``model/tools/make_cases.sh``,
which ``make check`` runs again and compares.

=========================  ====================================================
Files                      Case
=========================  ====================================================
mixed.c0.tu, mixed.c1.tu   40 mixed TUs per candidate, with outputs in scan
                           and raster order and the trace
edge.c0.tu, edge.c1.tu     the edge stream, outputs and trace
small.link                 400 4x4 TUs per candidate at full link rate, with
                           outputs, trace and counters
fault.link                 32 mixed TUs per candidate with eight faults, with
                           outputs, trace and counters
=========================  ====================================================

Performance
===========

``rdoq_model frame`` runs both engines over a 1080p 4:2:0 frame of 388,800
groups, including the result words and trace records, in about 1 s on one
core of the build machine. Generating the frame takes about 1 s more.
``make check`` fails if the command takes longer than 20 s.

Decisions
=========

The contract leaves the following open, and the model decides them as
stated.

Quantization
------------

#. A sign hiding move from ``lmax - 1`` up to ``lmax`` changes the weighted
   distortion by ``-wd``, the reverse of the step from ``lmax`` to
   ``lmax - 1``. A move down to zero uses ``wg`` from ``lmax`` and
   ``wg - wd`` from ``lmax - 1``, and the row ``lmax - 1 to lmax - 2`` is
   used only when the new level is not zero.
#. A TU that is not coded reports JZ through the same conversion as a coded
   one, with e = floor(QP / 6).
#. A level moved from 0 to 1 at a zero coefficient is positive.
#. With flat scales the largest level is 13107 (a coefficient of -32768 at
   QP 0 in a 32x32 TU), so levels at the 15-bit limit and the saturation of
   ``u`` occur only with per-position operands.

Link
----

#. The burst interval is counted from the word after each marker, the
   preamble's and every burst's. A burst starts at the first block boundary
   at which 12,000 words have passed, so burst starts are at least 12,068
   words apart.
#. When both candidates have words queued, the transmitter alternates
   between them at each block boundary.
#. A transmitter restart discards the rest of a partly sent TU, sends the
   preamble, and starts sequence numbers and tags at 0 with ``rst`` set in
   the first block of each candidate.
#. A header with a good CRC-8 and a length of 0 or above 256 is skipped and
   not counted.
#. Under resync, a ``first`` at or beyond the block length is treated as
   0x1FF. Without resync, only the first TU that starts in a block is
   compared with ``first``, and a block whose ``first`` names an offset at
   which no TU starts is not counted.
#. The receiver starts unaligned and aligns on the first marker, which is
   four marker words in a row outside a block. After 30,000 words without a
   marker it drops the block in progress, completes every open TU as
   damaged, sets resync on both candidates and waits for the next marker.
   Alignment of single lanes is not modelled.
#. The downstream decoder takes a TU's length from its result record and
   advances the expected tag by the count of a lost record. It sets ``dmg``
   on the last word of a TU whose record has ``dmg`` set, so that its output
   equals the engine stage's output.

Engine stage
------------

#. A lost report leaves as a record with the first lost tag, the lost flag,
   the count in the cost field, the current order bit and the active epoch,
   and every other field 0. It has no level words and no trace records.
#. A table commit scheduled at TU index I takes effect at the first TU with
   a descriptor at an index of I or more. Commits that take effect at the
   same TU advance the epoch once and the last one's tables are used. An
   order change at index I applies from record I, lost records included.
#. A damaged TU's output carries ``dmg`` on its last link-side word as well
   as in its record.

Corrections proposed for the contract
-------------------------------------

#. The sign hiding table of the specification should list the step from
   ``lmax - 1`` to ``lmax`` and say which row applies when a move reaches
   zero.
#. Rule 7 should say whether a ``first`` that names an offset at which no TU
   starts is a protocol error.
#. The specification should say whether a commit can take effect at a lost
   report and which epoch and order a lost record carries.
#. The specification should state that levels above 13107 need
   per-position scales.
