Memories, clock gates and buffers
#################################

The RTL uses ASIC-style memory wrappers and a latch-based clock gate cell.
The FPGA build replaces the wrappers with explicitly instantiated DP16KD
tiles and turns every clock gate into clock enables with a Yosys pass. The
coefficient tile buffer and the level buffer with its output packer sit on
either side of each engine and are built on these wrappers.

Memory wrappers
===============

Every memory in the design is an instance of one of the modules below. Both
views have the same ports. The ASIC view (``rtl/mem``) is a behavioural model
of a compiled SRAM, and the FPGA view (``rtl/mem/fpga``) is built from
DP16KD tiles.

==========================  ================================================
Module                      Function
==========================  ================================================
``sram_1r1w``               one write port and one read port on ``clk``
``sram_1r1w_2clk``          write port on ``wclk``, read port on ``rclk``
``sram_1r1w_2clk_mixed``    as ``sram_1r1w_2clk``, one port twice as wide
``sram_1rw1r``              port a reads or writes, port b reads, on ``clk``
==========================  ================================================

===========  ===  ==============================  ===========================
Port         Dir  Width                           Function
===========  ===  ==============================  ===========================
``clk``      in   1                               clock of both ports
``wclk``     in   1                               write clock (two clocks)
``rclk``     in   1                               read clock (two clocks)
``we``       in   1                               write enable
``waddr``    in   ``$clog2(DEPTH)``               write address
``wdata``    in   ``WIDTH``                       write data
``re``       in   1                               read enable
``raddr``    in   ``$clog2(DEPTH)``               read address
``rdata``    out  ``WIDTH``                       read data
``oce``      in   1                               load of the output register
                                                  (``OUTPUT_REGISTER``), 1 if
                                                  left open
``we_a``     in   1                               port a write enable
``addr_a``   in   ``$clog2(DEPTH)``               port a address
``wdata_a``  in   ``WIDTH``                       port a write data
``rdata_a``  out  ``WIDTH``                       port a read data
``addr_b``   in   ``$clog2(DEPTH)``               port b read address
``rdata_b``  out  ``WIDTH``                       port b read data
===========  ===  ==============================  ===========================

A read returns its data one cycle after the edge that samples ``re`` and
``raddr``, and ``rdata`` holds its value while ``re`` is low. With the
parameter ``OUTPUT_REGISTER`` set, ``sram_1r1w`` and ``sram_1r1w_2clk`` add
a register in the read clock that loads while ``oce`` is high (REGMODE
OUTREG on the DP16KD), so the data arrive a cycle later and no path starts
at the block RAM's 5 ns clock-to-output. The lanes' table RAMs of the
engine use ``sram_1rw1r``, a single 1,024 x 18 tile whose port a also takes
the table writes. A read of the
address written in the same cycle has no defined value. The ASIC view returns
x in that case so that simulation shows any dependence on it. The
two-clock wrapper leaves the same hazard to the caller, which must keep a
read away from an address while it may be written.

The mixed wrapper takes ``DEPTH`` and ``WIDTH`` of the narrow word and
``WRITE_WORDS`` and ``READ_WORDS`` of 1 and 2 (either way round). A wide
word holds the narrow word at the even address in its low half. No unit
uses it at present, because the crossing FIFOs of the speed bridges move two
words a cycle through two banks of ``sram_1r1w_2clk``.

``sram_1rw1r`` has no read enable. Both ports read at every edge, and each
read returns its data one cycle after the edge that samples its address and
holds it until the next edge. A word written by port a is returned by a read
on either port from the next edge on. In the cycle after a write,
``rdata_a`` has no defined value, and neither has ``rdata_b`` if port b read
the address that port a wrote. The ASIC view returns x in both cases, and
the DP16KD in its NORMAL write mode keeps the previous ``rdata_a``. The FPGA
view accepts a ``DEPTH`` of up to 1,024 and a ``WIDTH`` of up to 18, and
synthesis stops on any larger shape.

FPGA mapping
------------

Each wrapper picks the widest DP16KD shape whose depth covers ``DEPTH`` and
places as many tiles side by side as ``WIDTH`` needs. At 512 words and below
the tile is used in its 36-bit pseudo dual-port mode, the 36-bit port
spanning both data buses in the same way as Yosys's own ECP5 memory mapping.
PDPW16KD is not used, because Yosys and nextpnr lower its 36-bit read to the
two output buses in opposite halves. Reads use the tile without its output
register. The mixed wrapper uses 2,048 x 9 and 1,024 x 18 ports on each tile
and accepts a narrow depth of 1,025 to 2,048 only.

=================  =======================  =============  =====
Depth              Tile shape               Sizes in use   EBR
=================  =======================  =============  =====
up to 512          512 x 36                 256 x 36       1
                                            512 x 36       1
                                            512 x 64       2
                                            512 x 72       2
up to 1,024        1,024 x 18               1,024 x 72     4
up to 2,048        2,048 x 9
up to 4,096        4,096 x 4
up to 8,192        8,192 x 2
up to 16,384       16,384 x 1
mixed, 2,048       2,048 x 9 / 1,024 x 18
=================  =======================  =============  =====

A 256-entry queue of 64-bit words needs two tiles, because one tile moves at
most 36 bits in and 36 bits out per cycle. The level buffer therefore keeps
its records as two 36-bit halves in a single 512 x 36 wrapper, and the tile
buffer stores only the 28 used bits of each descriptor.

The behavioural models ``sim/ecp5/DP16KD.v`` and ``sim/ecp5/PDPW16KD.v``
keep the tile as 2,048 bytes of nine bits, so mixed widths address the same
storage as the hardware does. A read of an address written in the same cycle
returns old data in these models.

Clock gate
==========

``clock_gate`` (``rtl/common/clock_gate.sv``) has ports ``clk_in``,
``enable``, ``test_enable`` and ``clk_out``. The ASIC view latches
``enable | test_enable`` while ``clk_in`` is low and ANDs it with
``clk_in``, so the enable that counts is the one present at the rising edge.

The FPGA build runs the Yosys pass ``clock_gate_to_enable``
(``flow/yosys/clock_gate_to_enable.cc``) after ``proc``.
``flow/yosys/clock_gate.tcl`` builds the plugin if needed, loads it and runs
the pass. Every sink of a gate's ``clk_out`` is reclocked by ``clk_in`` with
the gate term ``enable | test_enable`` added to its enable.

===================================  =====================================================
Sink of ``clk_out``                  Conversion
===================================  =====================================================
flop without enable                  enable becomes the gate term
flop with enable                     enable ANDed with the gate term
flop with synchronous reset          reset and load both held back by the gate term
flop with asynchronous reset, load   asynchronous part unchanged, enable as above
memory write port                    write enable of every bit ANDed with the gate term
memory read port                     read enable ANDed with the gate term
DP16KD or PDPW16KD clock pin         CE and OCE of that port ANDed with the gate term
``clk_in`` of another gate           the two gates merge into one with both terms
input port of a submodule            a gate is placed inside the submodule on that port,
                                     its term arriving on a new port, and the submodule
                                     is copied first if it has other instances
===================================  =====================================================

The pass refuses, with an error naming the gate and the sink, a gated clock
that drives logic, a module output, a latch, a falling-edge flop or memory
port, an inverted DP16KD clock, a DP16KD port whose output reset is in use,
a black box, or a loop of gates. All gates are checked before anything is
changed, so a refused design is left as it was read. The module
``clock_gate`` and its per-instance copies are removed once no instance is
left.

Carry chains
============

nextpnr places a CCU2C chain from the first slice of a tile. It adds a
carry cell of its own before a chain whose first carry in is connected, even
to a constant, and another after a chain whose last carry out is connected,
even to a net that nothing reads. That is four LUT cells a chain, and the
image has about 1,700 chains. The build therefore maps ``$alu`` with
``flow/yosys/carry_map.v`` ahead of the library's own map
(``synth_ecp5_carry`` in ``flow/yosys/carry.tcl``, which every synthesis
script uses). The first half cell of a chain holds its propagate low and
gives the carry in as its generate, so the carry from the cell to the west
is never seen, and bit i of the sum sits in half cell i + 1. The carry out
of the top bit comes from a spare last half cell where there is one, and
otherwise from a LUT on the top bit's sum. ``scripts/carry_ends.py`` then
opens, in the written netlist, every carry out that nothing reads and the
constant carry in of every chain whose first half cell cannot pass it on,
so nextpnr adds no cell at either end. Any other chain is left as it is and
counted in the synthesis log.

Adders of up to four bits are left to LUTs. A chain of n bits takes n + 1
half cells in whole cells, so a 3-bit adder or compare took four LUT cells
on a chain and a 4-bit one six. In the image before this limit (commit
68e3a16) 240 chains of two and three cells held 638 CCU2C, and the image
packed 677 LUT cells smaller with it (73,745 to 73,068 TRELLIS_COMB).

``make -C tests/carry check`` proves the map equal to Yosys's own mapping of
``$alu`` for nine cases of width, signedness, carry in and inversion,
against the library's simulation model of the CCU2C with the carry into the
first cell left free, and sees a map with one wrong LUT bit fail. The
engine's fused adders build their chains the same way.

Build check
===========

``flow/yosys/unit_stat.tcl`` reads a unit with the FPGA memory view, runs the
clock gate pass, writes ``stat -json`` before and after ``synth_ecp5
-nowidelut`` and writes the netlist. ``flow/yosys/check_stat.py`` reads both
statistics files and prints the EBR, DSP, LUT4 and flop counts of the unit.
It fails when any of the following holds:

* a ``$mem`` cell of any version remains after the pass, which means a
  memory was written outside the wrappers,
* a ``TRELLIS_DPR16X4`` cell appears after synthesis, which means a memory
  landed in LUT RAM,
* a clock gate cell remains at either point,
* a cell type other than the ECP5 primitives appears after synthesis,
* the EBR count differs from the one given with ``--ebr``,
* a statistics file is missing or cannot be parsed.

``make -C flow/yosys units`` runs the check on both buffers with 17 EBR
expected for each.

Coefficient tile buffer
=======================

The tile buffer (``rtl/tile/rdoq_tile_buffer.sv``) receives core-side word
pairs from the speed bridge and sends one group beat per cycle to the engine.
It holds coefficients in a ring of 1,024 group slots over four banks of
1,024 x 72 (64 data bits and 8 check bits), and descriptors in a 256-entry
queue of one EBR.

Storage
-------

A TU of N x N coefficients takes G = (N/4)^2 consecutive slots of the ring,
starting where the previous TU ended. Group (x, y) of the group grid lies in
slot base + y * N/4 + x, and each of its four rows is one 72-bit word in a
different bank at that slot address. Word k of TU row r is placed in bank
(r + k) mod 4, so row i of group column x is in bank (i + x) mod 4.

The skew alone does not keep the two words of a cycle apart. In an 8 x 8 TU
the last word of one row (k = 1) and the first of the next (k = 0) both map
to bank (r + 1) mod 4, and a pair straddles a row whenever the descriptor
occupied the other half of a pair. Coefficient words are therefore realigned
before they are written: an even word waits in a holding register until its
odd neighbour arrives, and every bank write is the aligned pair (2j, 2j + 1)
of one TU, which always lies in two adjacent banks. A TU has an even number
of words, so nothing is left waiting at its end.

Each word is coded with a Hsiao (72, 64) code. A single-bit error is
corrected and counted, and a double-bit error is detected and counted. A
beat that holds an uncorrectable word is sent with ``dmg`` set, and so is
every later beat of the same TU. The syndrome is decoded in fields of three,
three and two bits, so each data bit is matched and flipped in one LUT.

Descriptor queue
----------------

The descriptor is held until the TU's last word arrives and is then written
to the queue with the ``dmg`` flag of that word, so the engine only sees
complete TUs. A lost report goes to the queue directly.

=======  ====================  =======================
Bits     TU entry              Lost report entry
=======  ====================  =======================
35       0                     1
34       ``dmg``               0
33:32    0                     0
31:28    0                     lost count, 15:12
27:12    descriptor, 63:48     first lost tag
11:0     descriptor, 47:36     lost count, 11:0
=======  ====================  =======================

Bits 35:0 of a descriptor are zero in the TU format, so nothing is lost. The
tag of a lost report sits under descriptor bits 63:48, so both kinds of
entry reach ``desc`` without a multiplexer. A word
pair that completes two entries (a lost report next to a TU end or another
lost report) writes one entry at once and the other in the following cycle.

Reading
-------

A TU is taken from the queue, and its groups are read from group index G - 1
down to 0. The group grid follows the TU's scan, and so does the order of
the 16 lanes within each group (lane j is in-group scan position j). Scan 3
is read as scan 0. Each beat carries ``index`` (the group's scan index),
``first`` on group G - 1, ``last`` on group 0, ``desc`` (the descriptor with
bits 35:0 zero) and ``dmg``. The engine must take the TU's damage from the
beat with ``last`` set, because an uncorrectable word can set ``dmg`` part
way through a TU. A lost report leaves as a single beat with ``first``,
``last`` and ``lost`` set, zero coefficients, index 0 and the lost word
(tag in bits 63:48, count in bits 15:0) in ``desc``.

The read pipeline has four register stages: the issue, the bank word, the
corrected word and the beat register that drives ``grp_*``. The bank word of
a lost report is cleared instead of read. Between the corrected word and the
beat, the skew is undone by a rotation by two banks and then by one, and the
lanes are then taken from the rows in scan order. ``grp_ready`` enables every
stage and the bank read enables, so it must come from a flop in the engine.

Rates and stalls
----------------

The input accepts two words per cycle and the output sends one group per
cycle, at the same time. Descriptors are read ahead into a two-entry
buffer. A queue read is issued whenever its entry will find room, counting an
entry taken in the same cycle, so the next TU starts in the cycle after the
last group of the previous one. A TU of N x N takes N^2/4 + 1 words and N^2/16 beats, so the
output is never the slower side.

``in_ready`` is low in reset and when any of the following holds:

* more than 896 group slots were in use in the previous cycle,
* more than 250 queue entries were in use in the previous cycle,
* a second queue entry from the previous pair is still being written.

The two limits are registered, so they leave room for one more cycle of
input on top of a 32 x 32 TU that is still arriving (64 slots each) and for
the entries still on their way to the queue.

A slot is free again once the read of the TU's last group has been issued.
The count of freed slots is then loaded from the read base, which already
stands past the TU, because the next TU leaves the queue no earlier than in
that cycle. At most one TU ends in an input cycle, because a TU has at least
four words, so the write base needs one adder and the word index one
incrementer.

Registers
---------

Offsets are within the tile buffer's range of the register map.

======  ================  ======  ===================================================
Offset  Name              Access  Meaning
======  ================  ======  ===================================================
0x000   STATUS            R       bits 8:0 queue entries in use, bits 26:16 slots in use
0x001   ECC_CORRECTED     R, W    corrected words, saturating, a write clears it
0x002   ECC_DETECTED      R, W    uncorrectable words, saturating, a write clears it
0x003   ECC_INJECT        RW      error injection, see below
0x004   FRAMING           R, W    words whose sot or eot disagrees with the word
                                  count, saturating, a write clears it
======  ================  ======  ===================================================

ECC_INJECT flips bits in the next word written to one bank: bits 6:0 give a
bit position (0 to 71) and bit 7 enables it, bits 14:8 and bit 15 give a
second one, and bits 17:16 select the bank. Bit 31 arms the injection and is
cleared by the hardware when the word has been written. A word is framed by
its count, taken from the descriptor's size, and a framing error is only
counted. Any other offset reads 0xBAD0_ADD5. Every access is acknowledged in
the cycle after ``rb_valid`` rises.

Level buffer and output packer
==============================

The level buffer (``rtl/level/rdoq_level_buffer.sv``) stores the levels
that the engine writes, one group at a time in any order, and sends each
committed TU as its result record and level words. It holds 1,024 group
slots in four banks of 1,024 x 72 with the same skew as the tile buffer, and
a record store of 256 entries in one EBR.

Level writes and commits
------------------------

A beat with ``lvl_commit`` low writes the 16 levels of group ``lvl_index``
(lane j is in-group scan position j). During a level write ``lvl_record``
must carry the TU's descriptor, as received in ``grp_desc``, because the
group's place in the banks depends on the TU's size and scan and neither is
otherwise known before the commit. A beat with ``lvl_commit`` high carries
the result record and ignores ``lvl_index`` and ``lvl_levels``. The level
writes of a TU come after the commit of the previous TU.

Group g of a TU is kept in slot base + g. The levels are stored as raster
rows, row i of group column x in bank (i + x) mod 4, and the spare byte of
each bank word holds the index of the TU's record. The rows are turned into
their banks by two banks and then by one. When the packer reads a
word whose byte belongs to another TU, the group was not written for this TU
and reads as zero. A stale word is only taken for a written one if its slot
was last written exactly a multiple of 256 TUs earlier.

The record is written to the store as two halves in the two cycles after the
commit, with the TU's scan in the spare bits of the upper half.
``lvl_ready`` is low in reset and when any of the following holds:

* 256 TUs are resident, counted from their commit until the packer has
  issued their last word,
* more than 960 group slots are in use,
* the cycle follows a commit and the offered beat is another commit.

Only a second commit would meet the first one's record halves on the
store's write port, so a level write is taken in the cycle after a commit.
A 4x4 TU (one level write, the fix-up write and the commit) then passes in
three cycles, as the engine's rate needs. Note that ``lvl_ready`` therefore
depends on ``lvl_commit`` in that cycle.

Packer
------

The packer takes one TU at a time in commit order and sends its record,
with bit 35 set from the output order, followed by its level words.

============================  ===========================================
Case                          Level words
============================  ===========================================
scan order                    scan positions 0 to K, four per word, the
                              last word padded with zeros
raster order                  all N^2/4 words of the TU, levels after K
                              (in scan order) set to zero
not coded, or lost report     none
============================  ===========================================

In both orders a level is also zero when its group lies above K's group,
whatever was written there. Each word carries the core-side flags: ``sot`` on
the record, ``eot`` on the last word of the TU (the record itself when there
are no level words) and ``lost`` on a lost report. The ``dmg`` flag stays
clear, because damage travels in the record's ``dmg`` bit.

The packer issues the record in one cycle and then one aligned pair of level
words per cycle, so a TU with L level words takes 1 + ceil(L / 2) cycles.
Each issue leaves as one output beat: the record alone with ``out_valid`` of
01, level words in pairs with 11, and an odd last word with 01. The output
rate is set by the issue, so it is the same as if words were packed across
beats. ``out_ready`` enables the whole read pipeline, in the same way as
``grp_ready`` in the tile buffer.

In raster order both words of a pair are read from their own slots, each
bank taking the address of the word it holds. In scan order all four banks
read the group's slot. The rows are rotated back by two banks and then by
one, and a raster word is taken from a row as it stands, a scan word from
the lanes of its half group. For the second half of a scan group the
rotation is increased by 2 (horizontal and vertical scan) or 3 (diagonal
scan), which brings its lanes into the rows that the first half uses as far
as possible. Each 16-bit column of the output beat is then an OR of at most
six sources, each enabled by a flop set in the cycle before. A level past K,
or in a group not written for this TU, enables no source and so reads as
zero. A record enables no level source and is ORed into the first word.

Records are read ahead into a two-entry buffer at two cycles per record, so
a run of TUs without level words leaves at one TU every two cycles.

The counts of released slots and of released TUs are loaded from the
packer's own counts at a TU's last issue, because the next TU is taken no
earlier than in that cycle. The count of stored records is loaded from the
commit count, because commits are at least two cycles apart. None of the
three needs an adder of its own.

Registers
---------

======  ======  ======  ===================================================
Offset  Name    Access  Meaning
======  ======  ======  ===================================================
0x000   ORDER   RW      bit 0: 0 scan order (reset), 1 raster order
0x001   STATUS  R       bits 8:0 resident TUs, bits 26:16 slots in use
======  ======  ======  ===================================================

A write to ORDER takes effect at the first TU that the packer takes after
the write, and the TU that it is sending keeps its order. A record already
read ahead takes the order when the packer takes it, and the record's order
bit shows which order applies. Any other offset reads
0xBAD0_ADD5.

Resources and timing
====================

Each buffer is synthesized alone by ``make -C flow/yosys units``, which also
checks its 17 EBR, and placed and routed out of context by ``make -C
flow/yosys timing``, which runs ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --freq 72`` on seed 1. Seed 2 is run by hand with
the same command. LUTs count each LUT4 once, each CCU2C
twice and each TRELLIS_DPR16X4 six times, and neither unit has any
TRELLIS_DPR16X4. The plan is half of the requirements' estimate for two
units. The run and the figures before it are recorded in
``runs/buffers-area.md``.

==============================  ===  =====  =====  =====  =====  =====  ======  ======
Unit                            EBR  LUT4   CCU2C  LUTs   Plan   FF     Seed 1  Seed 2
==============================  ===  =====  =====  =====  =====  =====  ======  ======
Coefficient tile buffer         17   3,060  114    3,288  1,500  1,935  101.4   95.0
Level buffer and output packer  17   2,427  60     2,547  1,200  1,333  83.7    77.3
==============================  ===  =====  =====  =====  =====  =====  ======  ======

The seed columns give Fmax in MHz against the 72 MHz target. Both units
remain above their plan. The parts below were measured by removing each one
from the RTL and synthesizing again, before the last two reductions, which
changed only control logic.

===============================================================  =====
Part                                                             LUTs
===============================================================  =====
tile buffer, four SECDED decoders with the counters they feed    837
tile buffer, skew and scan reorder of a group                    694
tile buffer, steering of the coded pair and the injection flip   416
tile buffer, pairing of even and odd words                       212
tile buffer, error counters                                      202
tile buffer, injection mask decode                               125
tile buffer, grid lookup of the issued group                     83
level buffer, scan to raster rows on the write                   373
level buffer, skew on the write                                  276
level buffer, skew on the read                                   268
level buffer, levels kept up to the last position                150
===============================================================  =====

The plan cannot be met with four banks skewed by four and SECDED on each
bank. One group per cycle needs four decoders, each with at least 72 LUTs
of syndrome and 64 of flips, and undoing a skew of four over 256 bits takes
two LUTs per bit, so these two parts need about 1,060 LUTs of the 1,500
planned for the tile buffer. The level buffer rotates a whole group on both
sides, which alone is 1,024 LUTs of the 1,200 planned. The steering of a
coded pair into its two banks takes one LUT per bit, with the injection
flip in the same LUT, and the per-bank flip masks that allow this are 288
flops. The error counters are cleared synchronously, so their adders drive
the flops directly.

Yosys maps every adder and magnitude compare onto a carry chain, and a chain
of two or three CCU2C costs more than the LUTs that a sum or compare of a few
bits needs. Such sums and compares are therefore written as tables or as bit
logic (``add2``, ``at_most``, ``grid_mask`` and the size masks), and the
level buffer's last pair of words comes from a table of the TU size rather
than from a count of its words.

The critical paths of the tile buffer run from the group counter through the
scan table and the slot adder to the DP16KD read address on both seeds.
Those of the level buffer start at the 5.05 ns clock-to-out of a bank read
and run through the tag compare into the source enables of the output
columns, so this unit keeps the least margin of the two.

The first tile buffer design reached 55.7 MHz. Its critical path started at the
5.05 ns clock-to-out of a DP16KD read port without output register and ran
through the SECDED decode. Registering the bank words before the decode and
matching all syndrome columns in parallel moved the critical path to the
input limits, which ran from the queue pointers through ``in_ready`` into the
word parse. Computing the limits from the next state into flops still left
the parse in front of the compare, and taking them from the registered
counters a cycle late, with the margin given above, removed it.

============================  ===========  ==================================
Tile buffer run               Fmax (MHz)   Critical path
============================  ===========  ==================================
first                         55.7         DP16KD read to SECDED decode
bank words registered         64.2         queue pointers to ``in_ready``
limits from the next state    73.8         ``in_ready`` to word parse to limits
limits a cycle late           88.3         group counter to read address
============================  ===========  ==================================

These runs were made on seed 1 without ``--placer static``, before the area
reduction.

Only the units alone were timed. Their ports are not constrained out of
context, so the paths from ``grp_ready`` and ``out_ready`` into the pipeline
enables are checked only in the full image.

Verification
============

=================================  =============================================================
Command                            Content
=================================  =============================================================
``make -C tests/mem check``        random traffic on every wrapper in both views, with and
                                   without the output register, ``sram_1rw1r`` at 64 x 18,
                                   1,024 x 18 and 600 x 11 with both ports and collisions and
                                   four-state runs under Icarus, the ASIC view as mapped by
                                   Yosys on the DP16KD model, the PDPW16KD model, and planted
                                   faults (a read address, an output register that ignores
                                   oce, OCEB tied high, a port b address bit, old data on a
                                   collision) that must fail
``make -C tests/gate_pass check``  conversion of a design with every flop kind, a memory, a
                                   chained gate and a gated submodule, proved equal to the
                                   latch-gated original by a SAT miter on both Yosys front
                                   ends, a DP16KD behind a gate compared in simulation, six
                                   designs that must be refused, the build check on a good unit
                                   and on five bad inputs, and two planted conversion faults
                                   that must be caught
``make -C tests/tile check``       reorder against the model's scan table, which is first
                                   checked against one written from the HEVC scan definition,
                                   the bank and slot of every word written, lost reports with
                                   counts above 1,023, single and double bit errors through
                                   ECC_INJECT, the stall condition and both rates, on both
                                   memory views and on a generic-gate netlist of the unit,
                                   a planted skew fault that must be caught, and the old
                                   signed row indexes, which the netlist and the index check
                                   must fail while the RTL passes
``make -C tests/level check``      both orders against the model's ``output_words``, order
                                   switches between TUs, rewrites, garbage above K, groups
                                   never written, the 256-TU stall and the raster output rate,
                                   on both memory views and on a generic-gate netlist, a
                                   planted zeroing fault that must be caught, and the old
                                   signed row indexes as for the tile buffer
=================================  =============================================================

The SAT miter covers 24 steps of the global clock, 12 cycles of the design,
and is not an unbounded proof.

The netlist views are synthesized by Yosys (read_slang, then generic
``synth -flatten`` stopped before memory mapping, so the ASIC memory views
stay arrays) and run on the unchanged harness. They were added after a size
cast of a signed loop variable, used as a row index, read as a negative
index in synthesis and as an unsigned one in Verilator, so that every RTL run
passed while the synthesized buffers dropped two of four rotated rows.
``scripts/check_index_signs.py`` flags any select whose index is signed and
narrower than 32 bits in the elaborated design, and ``make synth`` runs it on
the whole image.
