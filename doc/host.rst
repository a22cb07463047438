Host bridge and register path
#############################

The host reaches the device through a 32-bit FT601 FIFO bridge in its 245
synchronous mode. Every word that the host sends belongs to a command, and
every word that the device returns belongs to a response. The USB side
runs in clk_usb and only moves words. Commands are parsed in clk_core, where
the register bus master, the test-tile injector and the trace readback
sit, and the two domains are joined by two 512-word crossing FIFOs. Both are
the ``cdc_fifo`` of the speed bridge with one lane a side, so each is a
single bank of one EBR (512 x 36) with gray pointers, read in the
destination domain, and takes the bridge's flush handshake.

Commands
========

A command starts with a header word. Bits 31:28 of the header are the
opcode.

=======  ==========  ===========================  ===================  ==========================
Opcode   Command     Header bits 27:0             Words that follow    Response
=======  ==========  ===========================  ===================  ==========================
0x0      NOP         ignored                      none                 none
0x1      WRITE       15:0 register address        data                 none
0x2      READ        15:0 register address        none                 header, data
0x3      TILE        24 engine, 15:0 word count   2 x count            none, or a refused header
0x4      TRACE       15:0 word count              none                 header, count words
0x5      ECHO        any                          none                 the header itself
other    -           -                            none                 error header
=======  ==========  ===========================  ===================  ==========================

A response header carries the opcode in bits 31:28, a status in bits 27:24
and the address or count of the command in bits 15:0.

======  ==================================================================
Status  Meaning
======  ==================================================================
0x0     done
0x1     refused, with no words following. A TRACE command is refused
        when the trace unit is not ready (a capture runs, no trace is held,
        or the count is zero), and a TILE command when the select of its
        engine is clear.
0x2     unknown opcode. The error header has opcode 0xF, the unknown
        opcode in bits 23:20, bits 19:16 zero and the unknown header's
        bits 15:0.
======  ==================================================================

Writes are posted. A host that needs to know that a write has taken
effect follows it with a READ or an ECHO, because the device handles
commands strictly in order.

Test tiles
==========

A TILE command carries ``count`` 64-bit link payload words, each sent as two
32-bit words with the low half first. The words are TUs exactly as they
leave the receive link: a descriptor followed by N * N / 4 coefficient
words. The injector marks the descriptor as the first word of a TU and the
last coefficient word as its last, from the size field of the descriptor,
and it keeps this count for each engine across TILE commands, so a TU may
be split over several commands. Injected TUs are never damaged or lost.

Bit 0 (engine 0) and bit 1 (engine 1) of CONTROL select the host instead of
the speed bridge as the source of that engine's tile buffer. While the
host is selected, the bridge sees no ready and holds its words. The select
must be changed only between TUs on both sources.

The select is judged once, in the cycle in which the TILE header is taken.
A TILE command for an engine whose select is clear is refused. It is
answered with opcode 0x3, status 1 and its count (0x3100_0002 for a count of
2), and its 2 x count words are read from the command FIFO and dropped, so
the next command is parsed in step. The TU word count of the engine is left
as it was. A CONTROL write completes on the register bus before the next
command is parsed, so a TILE command sent right behind the write that sets
its select is accepted.

An accepted TILE command injects all of its words. Should the select fall
while it runs, the injector would see no ready and wait, together with every
command behind it, until the select is set again. This cannot happen over
USB, because the select changes only through a CONTROL write, which is a
command of its own, or through a core reset, which also drops the command
under way.

Trace readback
==============

A TRACE command for ``count`` words starts a readback of the frozen trace
ring when the trace unit reports itself ready. The response header is then
followed by exactly ``count`` words from the trace unit. Otherwise only the
refused header is returned.

The bridge decides from the trace unit's ``present`` in the cycle in which it
takes the header, and the request leaves a register in the next cycle. The
trace unit judges the request against the same ``present`` value (Trace
capture and SDRAM controller, Readback), so a header answered as done is
always followed by its words, even when ``present`` falls in between. Words
from the trace unit enter a two-word buffer whose ``readback_ready`` is a
register, and the buffer feeds the response FIFO. No signal between the
two units passes through logic on both sides in one cycle.

The request register, the buffer and its ready are reset by the core reset
only. When a USB reset closes the command side under a readback, the bridge
keeps ``readback_ready`` high and drops every word that arrives until the
last, because the trace unit has no way to end a request early. While it
drops them, a TRACE command and a WRITE to the trace range (0x0400 to
0x04FF) wait in the header, and the bridge parses nothing behind them. For
64 cycles after the last word a TRACE command also waits for ``present``,
which the trace unit raises again once its status shows the ring idle, and
is answered from it as usual. All other commands are served at once.

Register path
=============

The register bus master issues one access at a time and holds ``valid``
until ``ack``. The decoder registers the request, passes it to the unit
that owns the address and returns that unit's ``ack`` and ``rdata`` one
cycle later. The ranges are those of the interface description, with
engine 1, tile buffer 1 and level buffer 1 at 0x2000-0x27FF, 0x2800-0x2BFF
and 0x2C00-0x2FFF.

An address outside every range is acknowledged in the sixteenth cycle after
``valid`` rises, with read data 0xBAD0_ADD5, and a write to it has no
effect. A unit that has not acknowledged 1,024 cycles after ``valid`` rose
is answered in the same way, and STATUS bit 6 is set. Offsets that a unit
of the top level does not implement are acknowledged at once with
0xBAD0_ADD5.

Global registers
----------------

=======  ============  ======  ==================================================
Address  Name          Access  Bits
=======  ============  ======  ==================================================
0x0000   ID            R       0x5244_4F51
0x0001   VERSION       R       0x0001_0000
0x0002   CONTROL       RW      1:0 host feeds tile buffer 1, 0; 11:8 test select
0x0003   DOMAIN_RESET  RW      0 rx, 1 tx, 2 sdram held in reset while set;
                               3 usb reset pulse (write 1, reads 1 while active);
                               8 rx, 9 tx, 10 sdram, 11 usb in reset now (R)
0x0004   STATUS        R/W1C   0 core, 1 tx, 2 sdram, 3 usb PLL locked;
                               4 rx clock lost now; 5 rx clock lost since cleared;
                               6 register bus timeout since cleared;
                               8 rx, 9 tx, 10 sdram, 11 usb in reset now
0x0005   SCRATCH       RW      31:0
=======  ============  ======  ==================================================

Writing 1 to STATUS bit 5 or 6 clears it unless its cause is still present.
The USB reset pulse lasts 64 core cycles. A write of DOMAIN_RESET bit 3 is
taken, the USB side then drops everything that it holds, and the host must
wait for the pulse to end before it sends again.

The test select of CONTROL chooses what the test header shows.

======  =====================================================================
Select  test[7:0]
======  =====================================================================
0       DOMAIN_RESET bits 11:8 (7:4), STATUS bits 3:0 (3:0)
1       rx valid (7:6), rx ready (5:4), tx valid (3:2), tx ready (1:0)
2       host select (7:6), injector ready (5:4), trace valid (3:2), bus valid, ack
======  =====================================================================

The LEDs show the core heartbeat (led[0], about 1.6 Hz), the receive
clock present (led[1]), the core, transmit and SDRAM PLLs locked (led[2])
and the USB PLL locked (led[3]).

Speed bridge registers
----------------------

Bridge b uses offsets 0x10 x b within 0x0300-0x03FF.

=======  ===============  ======  ========================================
Offset   Name             Access  Bits
=======  ===============  ======  ========================================
0x00     IN_HIGH_WATER    R       11:0 highest inbound FIFO level
0x01     OUT_HIGH_WATER   R       11:0 highest outbound FIFO level
0x02     HIGH_WATER_CLR   W       0 clears both high-water marks
=======  ===============  ======  ========================================

Host bridge registers
---------------------

=======  ===============  ======  ================================================
Address  Name             Access  Bits
=======  ===============  ======  ================================================
0x0500   HOST_STATUS      R/W     0 USB write order error; 1 trace ready;
                                  a write clears the three counters
0x0501   COMMANDS         R       command headers taken
0x0502   BAD_COMMANDS     R       headers with an unknown opcode
0x0503   INJECTED         R       link words injected into either tile buffer
=======  ===============  ======  ================================================

USB signalling
==============

The bridge drives the FIFO bus only while it writes, and it leaves one idle
cycle between the two directions. Every bus register (data in and out,
RXF_N, TXE_N, WR_N, RD_N and OE_N) sits in the I/O cell of its pin, and only
the output enables of the data and byte enable pins come from the fabric.
The timing at the pins is derived in External interface timing budgets (USB
FIFO).

Placement
---------

The FIFO pins lie in three places (Pin and bank plan, 3.3 V pins), and the
crossing FIFOs sit with the host logic near the bottom edge. A route from
the top left corner to the bottom right one takes longer than a 10 ns
cycle, so the USB side is split into parts that each stay beside their own
pins. Every signal from one part to another passes through a hop of two
flops with nothing between them and is registered again on arrival, so the
logic of a path always sits at one end of its route.

==================  ============  ===============================================
Instance            Placed        Content
==================  ============  ===============================================
``usb.control``     top left      state machine, TXE_N, RXF_N, WR_N, RD_N and
                                  OE_N registers, queue pointers
``usb.near``        top left      data bits 31:24, byte enables
``usb.left``        bottom left   data bits 9:0
``usb.right``       bottom right  data bits 23:10
``usb``             host region   feeder (response FIFO side), collector
                                  (command FIFO side), reset
``usb.hop_*``       free          two flops per signal and hop, placed
                                  along the route, cleared by ``usb_arst_n``
                                  only in the reset hops
==================  ============  ===============================================

The post-placement estimate for clk_usb (seed 1, nextpnr 0.11.1, without
routing) rose from 44.69 MHz with one USB module near the bottom to
116.90 MHz with the split, against 100 MHz. Routed, clk_usb reached 100.50
MHz on seed 4 of 95d3bfe, on a path from TXE_N's input register through
eight LUTs and a carry chain into the control part's launch registers. The
control part now works out its next values for both levels of TXE_N from
precomputed compares and increments of its sequence numbers, and TXE_N
only selects one of them (103.89 MHz on seed 3 of 69ffb5c). With each pad
group's arrival and reset registers kept apart, clk_usb reached 119.22 MHz
on seed 2 of 5b01ec2 (``runs/full/signoff_image.rst``), on a path inside
the control part from the write strobe's state to its taken register.

Each pad group (``near``, ``left`` and ``right``) holds its own bits of a
16-slot transmit queue in distributed RAM and its own data input and output
registers. A pad group loads its output registers only from its own queue
slice, and that only from its arrival registers. Each data pin's T input is
driven by a release flop of its own in the group (``rdoq_tristate_pads``,
whose FPGA view places the pin's I/O cell with the flop on T), loaded from
the group's arrival registers and set by the usb domain's reset. The near
group also drives the four byte enables, high in every word it writes, from
four release flops that load with its data pins'. The groups' arrival
registers, their reset and the hops take equal inputs, and synthesis merges
flops of equal inputs into one, which would then sit far from most of its
loads. They are therefore flop banks (``rdoq_flop_bank``), whose FPGA view
makes each flop a cell of its own, as are the release flops. After
synthesis, ``scripts/check_pad_groups.py`` stops the build when a group's
release flops load from a flop outside the group, a flop feeds both far
groups, or a pin's T input comes from anything but a flop of its own. The
netlist of dbe2d75, in which the groups' reset and drive registers were
merged, fails it, and so does that of 1549960, whose T inputs nextpnr
inverts in LUTs of its own.

Write
-----

The feeder takes a word from the response FIFO whenever it holds a free
slot and sends the word to every pad group, which writes it into its next
slot, and a load pulse to the control part, which counts it. The control
part sends a slot back to the feeder when the word in it is known to be
taken.

The control part sends a command (slot index and output enable) every
cycle. The far groups receive it through a hop, the near group from a
two-stage copy inside the control part, and every group loads the word of
that slot into its output registers at the fourth edge after the command
left. The control part keeps its own copy of the commands in flight, so it
always knows which word the groups load next. It streams the queued words
in order ahead of time and decides WR_N at the last edge, for the word
loaded at the same edge. WR_N is asserted when that word is the next one
due, TXE_N was low at the last edge and the burst has fewer than 32 words.
The bridge therefore learns whether a word was taken one cycle after it
presents the next one, as it would without the hops, so at most two words
are unresolved.

When a word is refused, the control part rewinds to it. The word already
presented behind it is ignored when it resolves, the stream restarts at the
refused word, and the words still on their way from before the rewind pass
the pins with WR_N high. The refused word can be sampled again six edges
after its refusal at the earliest. A word that reaches the pins while it is
due but cannot be written restarts the stream in the same way, and so does
every cycle outside a write burst. The first word of a burst is sampled six
edges after the burst starts.

The output enable of a group travels in the command with the slot index
and changes at the same edge at every group. It rises with the slot before
the first word of a burst, one edge ahead of the first WR_N. At the end of a
burst it falls at least five edges after the last word was sampled, and the
state machine waits four edges in WRITE_CLOSE, so the enable has fallen at
every group one edge before OE_N can be asserted. The byte enables follow
the near group's enable.

Read
----

OE_N is asserted one cycle before RD_N. A word is taken at every rising
edge where RD_N and RXF_N are both low. Each group sends its bits of the
word, and the control part its valid flag, through the hops to the
collector, which writes the word into the command FIFO at the fifth edge
after it was taken.

Reading stops when RXF_N is high or when the command FIFO has fewer than 16
free words. The fill reaches the control part five edges after the write
that it counts (one edge in the FIFO, one in the feeder, two in the hop and
one on arrival), and RD_N leaves its register one edge later. Up to 11 words
taken from the FT601 are then still on their way to the FIFO. The testbench
loses words with a margin of 9, and with 10 when its FT601 model holds
TXE_N high for two to five edges only, so 16 leaves 5 words to spare over
the derived 11.

FT601 assumptions
-----------------

The word behind a refused one is already presented when the refusal is
seen, which is only correct while the FT601 holds TXE_N high for at least
two edges once it raises it. This is assumed until checked against the
FT600Q-FT601Q data sheet (245 synchronous FIFO interface timing). A word
taken behind a refused one sets HOST_STATUS bit 0. The split does not
lengthen this assumption, because WR_N is still decided at the last edge.

Resets
======

A USB reset, from the board, the USB PLL or DOMAIN_RESET, empties both
host FIFOs through their flush handshake, and a FIFO side takes no word until
both domains are out of reset and the handshake has settled (see the speed
bridge, flush handshake). The USB state machine is held while either FIFO is
closed in clk_usb, and the command parser while either is closed in
clk_core, so the command that is being parsed is dropped. A register access
already on the bus is completed, and its result is discarded. A core reset
does the same and also resets the registers. Words that the USB side had
taken from the FT601 but not yet written into the command FIFO when a reset
began are lost, and so are responses not yet sent. Tile words of a TU cut by
either reset are not completed, so the tile buffer must be reset with the
core or fed the rest of the TU. A trace readback cut by a USB reset is taken
to its end and dropped, as described under `Trace readback`_.

Inside the USB side, the reset reaches the control part and the pad groups
through the hops, beside the data that it flushes. Every part leaves reset
at the fourth edge after the bridge is opened, so no load or free slot in
flight is counted on one side only. A USB reset also clears each part's
copy of the reset, and the hop stages that carry it, directly from the
domain's asynchronous assertion (``usb_arst_n`` of the reset block). The
strobe registers and the pins' release flops take ``usb_arst_n`` as their own
asynchronous reset and are held at their reset values by the part's copy
until it is released through the hop. WR_N, RD_N and OE_N are therefore
high, and the data and byte enable pins are not driven, while the domain is
in reset, with or without clk_usb. The release of ``usb_arst_n`` is not
timed against clk_usb, and need not be, because the copy still holds those
registers at the same values for at least two edges after it. A bridge
closed by a core reset alone reaches the far parts three edges later through
the hops, and they can take or present a word in between, which the reset
then drops. The bridge must stay closed for at least six edges, which the
flush handshake ensures and the simulation checks. The data registers and
the TXE_N and RXF_N input registers have no reset, because none of them
reaches the bus while the enables are low.

Clock crossings
===============

=================  ========  ========  =============================================
Signal             From      To        Method
=================  ========  ========  =============================================
command words      clk_usb   clk_core  ``cdc_fifo``, EBR read in clk_core
response words     clk_core  clk_usb   ``cdc_fifo``, EBR read in clk_usb
FIFO pointers      each      other     gray code, two-flop ``cdc_sync``
flush flags        each      other     levels, ``cdc_sync_reset``
USB order error    clk_usb   clk_core  level, ``cdc_sync_reset``
=================  ========  ========  =============================================

Rates
=====

The FIFO bus moves 3.2 Gb/s at most. The command parser takes one 32-bit
word per core cycle, 1.73 Gb/s, and the injector passes one link word every
two core cycles, 27 M words a second into either tile buffer.

Verification
============

``make -C tests/host check`` builds ``tb_host.sv`` with Verilator. An FT601
model holds TXE_N high at random, for two to five edges and one time in four
for 8 to 63 edges, as while the host is slow to read, and the register
target answers after four cycles. Throughout every run, from 1 ns after the
USB reset is asserted until it is released, WR_N, RD_N and OE_N must be high
and the output enables of the three pad groups low, and the FT601 must give
and take no word. The run starts at power-up with clk_usb stopped for 2 us
and then running for 1 us, both resets asserted, while the FT601 holds eight
ECHO commands and has room, and the eight commands must then be answered.
The tile sinks give ready only while their CONTROL select is set, as in the
top level. The testbench writes and
reads a register, reads an unmapped address and sends an ECHO and an
unknown opcode. It sends a TILE command for engine 0 before any select is
set, and one for engine 1 once engine 0 alone is selected. Their data words
are ECHO headers, and each command must be answered with the refused header
and then by the ECHO sent behind it. A 4x4 TU split over two TILE commands
is then injected into engine 0, and its first and last marks and the
INJECTED count are checked. The testbench asks for a trace while none is
held and sends 200 writes and reads, so that the write window meets a full
FT601. A
TILE command of 257 link words behind a stalled tile buffer then fills the
command FIFO past its almost-full mark, and every word must reach the
engine. A model of the trace unit's readback port, with the trace unit's
rule for taking a request, then answers a TRACE command of 5 words, one of
0 words, which must be refused, and 200 TRACE commands of 1 to 40 words while
its ``present`` is withdrawn at random in one cycle of three. Every header
answered as done must match a request that the model took, with the same
count, followed by that many words, and the model must take no request that
the bridge did not answer as done and refuse none that it sent. In the last
run 134 requests were taken, 67 refused, and 43 were taken after
``present`` had fallen. A core reset and a USB reset follow, each in
mid-stream with a READ sent as the reset ends, and the READ must be
answered. A USB reset then cuts a readback of 300 words after 60 of them,
with a WRITE to 0x0408 and a TRACE command for 6 words sent as it ends,
while the trace model raises ``present`` only 20 cycles after a readback
ends. The write must reach the bus only after the last word of the cut
readback, and the TRACE command must be answered as done with its six
words. Last, clk_usb stops once in a read burst and once in a write burst,
the USB reset follows 3 ns later and lasts 1 us without the clock and 20
edges with it, and a READ must be answered after each. The run fails
unless at least 20 writes were refused right after a taken word, so that TXE_N rose in mid-burst with words in flight
behind the refused one, and at least 20 long spells occurred. A second run
breaks the FT601 model's assumption that TXE_N stays high for two edges and
must fail, and a third makes the trace model judge a request by its
``present`` in the cycle of the request, which breaks the rule and must fail
the handshake check. A fourth run builds a copy of the control part that
carries on behind a refused word instead of rewinding to it, and must fail.
Eight more runs repeat the power-up part alone, each with every flop that
has no reset started from a random value of its own seed. Verilator applies
a reset that is low from time 0 only with ``--x-initial-edge``, which the
build sets.

=====================================  ==========
Last run                               Result
=====================================  ==========
writes refused                         494
refused right after a taken word       203
long spells of TXE_N high              215
cut readback words received            60 of 300
samples with a strobe active in reset  0
power-up seeds passed                  8 of 8
``make check``                         5 passed, 0 failed
=====================================  ==========

On the bridge whose parts took the reset only through the hops, the main
run fails with 2,072 samples active in reset. RD_N and OE_N stay low through
the clock stop in a read burst, WR_N and the data enables through the one in
a write burst, and three words are read from the FT601 and six written to it
in reset. Five of the eight power-up seeds fail with a pad group driving the
data pins.

The cut readback case fails on a bridge whose readback side is reset with
the command side. The trace model then never ends the request, the write
reaches the bus during it, and the TRACE command is refused.

Resources
=========

The split of the USB side was measured in the unit report of the full image
(``make synth``), which counted each unit before flattening until the image
was flattened before mapping.

==============================  ===============  =========
Resource                        One USB module   Split
==============================  ===============  =========
LUT4                            861              720
CCU2C                           118              136
TRELLIS_DPR16X4                 0                9
LUT equivalents (unit report)   1,097            1,046
TRELLIS_FF                      1,093            1,326
DP16KD                          2                2
==============================  ===============  =========

The transmit queue moved from four 32-bit registers with a shift and a
multiplexer into 16 slots of distributed RAM, one slice per pad group. The
233 flops added are mostly the hops (84 signals, two stages each) and the
arrival registers.

Earlier figures follow.

``rdoq_host`` synthesized alone with ``synth_ecp5 -nowidelut``, each module
first and then flattened, as the full image was built until it was
flattened before mapping.

===============  ============  =====
Resource         Earlier FIFO  Now
===============  ============  =====
LUT4             810           826
CCU2C            97            92
TRELLIS_FF       911           1,062
TRELLIS_DPR16X4  0             0
DP16KD           2             2
===============  ============  =====

The flops added are the flush handshake of each FIFO, the pointers kept one
step ahead and published a cycle late, and the registered write address.

The registered readback request and the two-word readback buffer were
measured with the hierarchy kept (``flow/yosys/unit_stat.tcl``), which counts
differently from the table above.

===============  ====================  ===================
Resource         Readback through      Readback registered
                 logic both ways
===============  ====================  ===================
LUT4             789                   829
CCU2C            118                   118
TRELLIS_FF       1,001                 1,090
TRELLIS_DPR16X4  0                     0
DP16KD           2                     2
===============  ====================  ===================

The 89 flops added are the request and its count (17), the buffer (66) and
its ready, fill count and pointers.

The dropped readback, with its header hold and the 64-cycle wait for
``present``, was measured the same way. It takes ``rdoq_host`` from 679 to
712 LUT4, from 136 to 140 CCU2C and from 1,293 to 1,301 flops.
