Link model check
################

The link protocol and the receive block checker are checked in two Murphi
models under ``formal/link/``, run with Rumur. The protocol model works on
whole blocks and applies the receive rules of the RDOQ subsystem
specification (Receive block check) to each block as it arrives. The block
check model runs the receive block checker cycle by cycle, as the RTL is to
build it, with its tables, its block store and the stall from the speed
bridges. Both models carry the rule changes proposed at the end of this page.
With the rules as the specification states them, the protocol model fails in
four ways, each kept as a make target and as a testbench case under
``tests/cases/link/``.

Running the models
==================

``make -C formal/link model`` builds every variant into ``build/formal/link/``
and fails if a passing model reports a violation, if a planted or as-written
variant does not report its expected violation, or if Rumur is missing, the C
does not compile or a run exceeds 300 s. The checkers are generated with
``--threads 1 --deadlock-detection stuck`` and compiled with
``cc -O2 -mcx16 -pthread``.

=======================  =======================  ========  ==========  ======
Target                   Rules                    Result    States      Time
=======================  =======================  ========  ==========  ======
protocol                 proposed                 pass      617,220     161 s
check                    proposed                 pass      585,960     110 s
protocol-restart-tag     rule 2 clears T(c)       fails     138         0 s
protocol-restart-epoch   restart by rst only      fails     9,901       0 s
protocol-retrain         retrain keeps resync     fails     1,467       0 s
protocol-perr            stored bit always known  fails     245         0 s
protocol-plant-flag      CRC-32 misses the flag   fails     8           0 s
protocol-plant-drop      no resync on a drop      fails     1,376       0 s
check-plant-carry        no carry on a bad block  fails     6,496       0 s
check-plant-gap          no resync on a gap       fails     12,386      0 s
check-plant-refuse       refusal updates E(c)     fails     40,273      1 s
check-plant-liveness     release waits for two    fails     425,002     44 s
=======================  =======================  ========  ==========  ======

The whole target takes about seven minutes on one core, of which the two
passing models take most. The run record is in
``runs/link-model-check.md``.

Properties
==========

An observer on each candidate's output checks every word as it leaves:

* Every TU is released whole and in tag order, good or damaged, or is named
  by a lost report, and none is released twice.
* A coefficient word never opens a TU, a descriptor never lands inside one,
  and a TU never carries words of another TU or of another stream.
* Zero fill comes only at the end of a TU, and ``dmg`` is set exactly when
  fill was sent.
* A lost report starts at the next expected tag, covers at least one TU, lies
  between TUs and never names a TU that was not sent.
* No payload of a block whose sender set ``err``, or whose payload or trailer
  was corrupted, is released.
* A protocol error is never counted, because every sender in the models is
  correct.
* At the end of a run every TU of the current stream has been accounted for.
  No state is stuck, and the end of the run can be reached from every state
  (a Rumur liveness property).

Only TUs of the current stream are accounted at the end. TUs lost in the last
blocks before a sender reset cannot be known to the receiver and are allowed
to vanish.

Protocol model
==============

The sender has two candidates and sends blocks of one or two payload words.
A TU is a descriptor and one or two coefficient words, so TUs span blocks.
Sequence numbers and tags are counted modulo 4 in place of 2^16. Candidate 0
sends three TUs per stream and candidate 1 two. The last TU of a stream is
sent whole in a clean block, so that every loss is followed by a descriptor
that can reveal it.

A run may contain two faults and one sender reset. The faults are:

=========  ================================================================
Fault      Effect at the receiver
=========  ================================================================
drop       the block never arrives
header     header unreadable, the block is skipped as words outside a block
payload    CRC-32 fails
flag       trailer ``err`` inverted, CRC-32 fails
err        the sender sets ``err`` (payload-error bit)
truncate   CRC-32 fails and the next block of either candidate is swallowed
abandon    header accepted, then alignment is lost inside the block
retrain    alignment is lost between blocks
=========  ================================================================

The sender reset restarts both candidates at sequence number 0 and tag 0.
The block that it cuts is a ``payload`` fault, because the receiver counts
TRAIN words into it and its CRC-32 fails. The preamble is longer than any
block, so the first block after the reset is never swallowed.

Left out: a payload word that mimics a header while the receiver hunts, a
header error that passes CRC-8, a reset of the receiver alone, counters other
than the protocol error, loss of 2^16 blocks or tags in one gap, and word
timing.

Block check model
=================

Each cycle one word arrives on the wire, and the receiver cannot stall it.
The checker is built in three parts:

=================  ============================================================
Part               Content
=================  ============================================================
arrival            header check, E(c), restart epoch, stored error bit, missed
                   flag, block admission, trailer check
block store        4 words (two of the largest blocks), written on arrival
check queue        2 checked blocks with cand, restart, gap, good, len, first
release            one block at a time: damaged completion, then T(c), open TU,
                   remaining words, resync, one output word per cycle
output             one register per candidate, valid/ready to the speed bridge
=================  ============================================================

A block's words are read from the store only after its trailer has been
checked and its entry queued, so no word of a bad block is released. Rules 2
and 3 are decided at the header, where E(c) lives, and carried in the entry.
The release stage applies them to the TU tables when the block reaches it, in
block order, so the open TU that they complete is the one that the previous
block left. The release stage waits for the output register, so a stall at
either bridge holds it, and the wire keeps arriving.

A block is admitted at its header only if the store has room for its length
and the queue has a free entry. A refused block is counted as an overflow,
leaves E(c), the epoch and the stored error bit unchanged, and sets the
candidate's missed flag, which turns the next admitted header of that
candidate into a gap. The flag is needed because a refusal that leaves only
E(c) behind is detected by the sequence number alone, and a stall of 2^16
blocks wraps it.

The wire is idle only during the preamble after a sender reset, or when the
sender has nothing it may send. The bridges raise and lower ready freely.

The model was cut to finish in five minutes. Candidate 0 sends two TUs per
stream and candidate 1 only its last TU, which still meets candidate 0's
blocks in the store and the release stage. A run has one fault and one
sender reset. With three TUs on candidate 0 the model passes 5 million states
in 217 s and does not finish. The cut leaves out long gaps on one candidate
while the other is stalled, two faults in one run, and the retrain, which
the protocol model covers.

Findings
========

The specification as written fails in four cases. Each is a make target that
must keep failing and a testbench case.

Restart block dropped (``protocol-restart-tag``). The first block after a
sender reset has ``rst`` and ``err`` set. Rule 2 clears T(c) and rule 6 drops
the block. The next block is resynchronised at ``first`` and its descriptor,
tag 1, is released without a lost report, since T(c) is not set. Tag 0
vanishes. Testbench case ``restart_block_dropped.txt``.

Restart with its first block lost (``protocol-restart-epoch``). The old stream
has sent one block, holding the descriptor of a TU whose coefficient word is
still to come. The sender resets, and the new stream's block 0, the only one
with ``rst``, is lost. Block 1 carries the sequence number that E(c) expects,
so neither rule 2 nor rule 3 applies, and the new stream's coefficient word
completes the old TU, which leaves as good. When the sequence numbers do not
match, rule 3 applies instead, and the new stream's TUs are released as if
they continued the old one, after a lost report counted from the old T(c) or
with none at all. A run that collects every violation of this variant also
reports that case ("TU of a restarted stream released without the
restart").
Testbench case ``restart_first_block_lost.txt``.

Retrain with an open TU (``protocol-retrain``). A TU is open when alignment is
lost inside the next block of its candidate. The retrain completes the TU as
damaged but leaves resync clear, and E(c) already expects the following
block. The first word of that block, a coefficient word, is taken as a
descriptor. Testbench case ``retrain_open_tu.txt``.

Stored error bit (``protocol-perr``). The rst block has ``err`` set and is
lost. E(c) is not set, so rule 3 cannot apply, and rule 4 compares the next
``perr`` with the cleared stored bit and counts a protocol error. A CRC
failure with the trailer flag inverted does the same in mid-stream, because
rule 6 stores the ``err`` read from a trailer that failed its check, or keeps
the bit of an older block. Testbench case ``error_bit_unknown.txt``.

The block check model found one fault of the checker's own design, before
the missed flag was added, in a run with three TUs on candidate 0. With
bridge 0 stalled, four blocks of candidate 0 were refused, the sequence number
wrapped, and the next admitted block was not seen as a gap, so rule 4
counted a protocol error and the open TU would have taken the later words.
Testbench case ``refused_blocks_seq_wrap.txt``.

The R5 fix holds. With the trailer flag outside the CRC-32
(``protocol-plant-flag``), a block flagged bad whose flag is cleared on the
wire is released as good in one step, and with the flag inside the CRC-32
this is never reached.

Decisions
=========

The specification is silent on the following, and the models take these
readings.

* Resync is cleared at the word at ``first``, which is handled as a
  descriptor.
* A TU that spans a block whose header was unreadable is completed as damaged
  when the next header of its candidate shows the gap. Its remaining words
  in later blocks are discarded until ``first``.
* A TU whose descriptor was in a dropped or missing block is named in the
  lost report released before the next descriptor, because T(c) did not move
  past it. This holds across any number of dropped blocks below 2^16 TUs.
* A block cut by a sender reset is a CRC failure. The preamble (8192 words)
  is longer than a block, so the block after the reset is never swallowed.
* A receiver that starts while the sender is running takes the first
  descriptor after resync as the start of the stream. TUs before it are not
  reported.
* The retrain abandons the block being received.
* A block that finds no room in the store is refused at its header and
  handled as missing, with the missed flag. A stall on one candidate holds
  the single release stage, so blocks of the other candidate can also be
  refused.
* Rule 4 is not applied to a header that rule 2 or 3 handled, as stated, nor
  while the stored bit is unknown.

Proposed rule changes
=====================

The following must be added to the specification (Link, Transmitter and
Receive block check).

1. Tags start at 0 after a sender reset, and rule 2 sets T(c) to 0 instead of
   clearing it.
2. The header carries a restart epoch in bits 10:8, which the transmitter
   increments at each of its resets and which only a power-on reset clears.
   Rule 2 applies to a header with ``rst`` set or with an epoch other than
   the last one accepted for its candidate. The ``missing`` count of such a
   header is ``seq``.
3. A retrain abandons the block in progress, completes every open TU as
   damaged, sets resync for every candidate and makes the stored error bits
   unknown.
4. The stored error bit of each candidate starts unknown and becomes unknown
   after a CRC failure. Rule 4 is skipped while it is unknown.
5. The receiver admits a block at its header only if its store has room for
   the whole block. A refused block is counted as an overflow, changes no
   table, and makes the next admitted header of its candidate a gap under
   rule 3.
6. The CRC-32 should also cover the header. A header error that the CRC-8
   misses (about 1 in 256 of the errors beyond its detection distance) can
   change ``cand`` or ``first``, and the payload then passes its CRC-32 and is
   released to the wrong candidate or at the wrong offset. The models assume
   that every header error is detected.
7. Rule 7 should also treat a block whose ``first`` falls inside the open TU
   as a gap. The models did not need this once rules 1 to 5 were in place,
   but it bounds the damage of any framing fault that they do not cover.

A power-on reset of the upstream board clears the epoch counter, so two
restarts in a row can still carry the same epoch. This is left to the rst
bit.
