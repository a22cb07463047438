Trace capture and SDRAM controller
##################################

The trace unit (``rtl/trace/rdoq_trace.sv``) writes the 64-bit trace record
that each engine gives per group into a ring in the 64 MB SDR SDRAM, and
reads a frozen ring back to the host bridge. It spans two clocks. The core
side (``rdoq_trace_capture``) runs in clk_core and holds the registers, the
capture state and the readback port. The SDRAM side (``rdoq_trace_ring`` and
``rdoq_sdram_ctrl``) runs in clk_sdram at 125 MHz and owns the ring pointers
and the memory. Two FIFOs and a status handshake connect them.

Capture
=======

Both engines may give a record in the same core cycle and neither can be
stalled. The record FIFO (the two-lane gray-pointer FIFO of the speed bridge,
``cdc_fifo``) takes both in one cycle, engine 0 first, and holds 2,048
entries of 65 bits in 8 EBR. Bit 64 marks a command word, so start, stop,
readback and seek requests travel in order with the records and the SDRAM
side never needs a separate crossing to learn where a capture ends.

A record that arrives while the FIFO cannot take it is counted in DROPPED,
and the tag, group and engine of the first and the last lost record are kept
in DROP_FIRST and DROP_LAST. Records are never lost without being counted,
with the exception given under `Resets`_.

The SDRAM side drains the FIFO at up to one word per cycle. Its head is
staged in a register, and each record leaves as two consecutive words, bits
31:0 first. A command word waits in the stage until the records before it
are written and no readback runs, and takes effect a cycle later. The record occupies two consecutive 32-bit word addresses, the
low word at the even one.

Ring
====

The ring holds 2^RING_LOG2 words (parameter, 24 for the full 64 MB, 12 in
the wrap test). A start clears the write pointer, the wrap count and the
record count. Each word written advances the pointer, and the pointer wraps
to 0 at the end of the ring, incrementing the wrap count. A stop, or a flush
of the record FIFO by a core reset, freezes the ring after the record in hand
is written. No write reaches a frozen ring, so the end pointer and the wrap
count stay as they were at the stop.

A capture can also use a smaller ring, which RING_WORDS sets for the next
start. Its size must be a power of two from one page (512 words) up to
2^RING_LOG2. The start command carries the ring's word mask to the SDRAM
side, so a frozen ring keeps the size that it was captured with, whatever is
written to RING_WORDS afterwards.

A word address is {row, bank, column} with 13, 2 and 9 bits, so consecutive
pages fall in consecutive banks and the ring size is always a whole number of
pages.

A frozen ring is read back from its oldest word. When the ring has wrapped,
the oldest word is at the end pointer and the trace is the whole ring.
Otherwise it starts at 0 and holds END_POINTER words. TRACE_WORDS gives that
length.

SDRAM controller
================

The controller issues every command from I/O cell registers. CS_N is tied
low and CKE high on the board, so a NOP is RAS_N, CAS_N and WE_N high, and
the single DQM pin masks all four bytes. DQM is high except on write beats
and during reads.

After its reset the controller waits INIT_CYCLES (25,000 cycles, 200 us),
precharges all banks, gives eight auto refreshes and loads the mode register
with 0x037 (full-page bursts, sequential, CAS latency 3, programmed write
bursts). It then serves writes ahead of reads, and a due refresh ahead of
both.

Every command out of IDLE is planned one cycle before it goes out. The plan
is made in the last cycle of the wait that the previous command set, or in
any later cycle in IDLE, from requests and row compares registered a cycle
earlier, and is held in one flag per command with the address, bank and
delay to load. The issue cycle only decodes those flags. After a timed
command the plan costs nothing, because it overlaps the wait. A request that
arrives while the controller is idle, and the first command after a burst,
go out one cycle later than an unplanned decision would send them. The plan
cannot go stale before its issue: a request falls only when it is served, a
write address moves only on a take, the ring never raises wr_valid in the
cycle that restarts its address, no command goes out while a plan is made,
and every command that changes the row state is followed by a wait of at
least one cycle. The tRAS and tWR counters are read at the plan as they will
be at the issue.

One row is open at a time. A write burst starts with WRITE at the column of
the next word and goes on one word per cycle while words are available. It
ends with BURST TERMINATE when the stream runs dry, a refresh falls due or
column 511 has been written, the last case so that the burst never wraps to
column 0. A later WRITE resumes at the next column of the same row without a
new activate. A request for another row precharges all banks and activates
the new row.

A read chunk is 1 to 32 words inside one page. READ is followed by BURST
TERMINATE as many cycles later as there are words, and the next command waits
until the last word has been captured, which also turns the data bus round.

Refresh falls due every 880 cycles (7.04 us). A write burst ends at once and
a read chunk finishes first, so the longest interval between two refreshes is
about 960 cycles (7.7 us), within the 7.81 us that 8,192 rows in 64 ms
allow. Because every refresh first closes the open row, no row stays open
longer than the refresh interval, far below the tRAS maximum.

==================  ==============  ========  ==================================
Parameter           Assumed figure  Cycles    Met by
==================  ==============  ========  ==================================
tRCD                20 ns           3         T_RCD = 3 (24 ns)
tRP                 20 ns           3         T_RP = 3 (24 ns)
tRAS min / max      42 ns / 100 us  6         T_RAS = 6 (48 ns), refresh closes rows
tRC                 63 ns           9         T_RAS + T_RP (72 ns)
tRFC                70 ns           9         T_RFC = 9 (72 ns)
tWR                 15 ns           2         T_WR = 2 (16 ns)
tMRD                2 tCK           2         T_MRD = 2
Refresh interval    7.8125 us       976       880 plus at most about 80
Power-up wait       100 us          12,500    INIT_CYCLES = 25,000
==================  ==============  ========  ==================================

Every figure in this table and in `SDRAM interface timing`_ is assumed for a
typical -7 speed grade 512 Mb x32 part and must be checked against the data
sheet of the device that is fitted.

Readback
========

The host bridge reads the trace through the readback port in clk_core. The
trace unit is placed near the top of the device and the host bridge near the
bottom, so every signal of the port leaves a register on its sending side and
crosses the device once per cycle at most.

====================  ======  ============================================
Signal                Source  Meaning
====================  ======  ============================================
``present``           trace   a request in the next cycle is taken
``readback_start``    host    one-cycle request pulse
``readback_words``    host    word count of the request, 1 to 65,535
``readback_valid``    trace   a word is on ``readback_data``
``readback_data``     trace   32-bit trace word
``readback_last``     trace   the word is the last of the request
``readback_ready``    host    the host takes the word
====================  ======  ============================================

``present`` is high while a frozen trace can be read: capture is stopped,
the SDRAM side has reported the freeze for every command sent, no readback,
seek or request is pending and both FIFOs are open. Because it is a register,
it also falls in the cycle after a CONTROL start, a READ_POSITION write or a
taken request. A pulse of ``readback_start`` is taken when ``present`` was
high in the cycle before the pulse and no request was taken in that cycle,
and when the count is not zero. The unit keeps that judgement in
``present_seen`` and does not look at its own present in the cycle of the
pulse, so a requester that sees ``present`` high and pulses
``readback_start`` in the next cycle knows that the request is taken, whatever
changes in between. The host bridge does that and answers the TRACE
command as done in the cycle that it registers the pulse. A pulse while
``present_seen`` is low is refused: no word is sent and the refused bit of
STATUS is set. This is the case for every request while a capture runs. A
pulse with a count of 0 is ignored and sets nothing.

A taken request waits in ``read_pending`` until its READ command can be
written into the record FIFO, and ``present`` stays low meanwhile. A
READ_POSITION write or a start in the cycle before the pulse was accepted
before the request was taken, so the seek goes to the SDRAM side first and
the readback starts from the new position, while the START is held until the
READ has been written and the SDRAM side begins the capture after the
readback. A READ_POSITION write or a start in the cycle of the pulse, or
later while the readback runs, is refused. If the record FIFO closes before
the READ has been written, the request is dropped and every word is sent as
a pad word (see `Resets`_).

The unit then sends exactly the requested number of 32-bit words and marks
the last with ``readback_last``. Words leave through an output register that
loads while it is empty or while its word is taken, so a word can move in
every cycle. The host bridge takes them into a two-word buffer whose
``readback_ready`` is a register.

Readback starts at READ_POSITION, a word offset from the oldest word that a
stop sets to 0 and every word read advances, so consecutive requests walk
through the trace. A write to READ_POSITION seeks. Words past the end of the
trace read as 0.

The SDRAM side reads chunks of up to 32 words into a 64-word readback FIFO
(``rdoq_trace_readback_fifo``) held in distributed RAM (32 TRELLIS_DPR16X4),
and requests a chunk only while the FIFO's room flag is set. The flag and the
full flag are registered in two steps from the write pointer and the
synchronized read pointer, so they lag the writes by up to three words. Room
is therefore reported while at most 64 - 36 - 3 = 25 words are counted, and
a chunk can find at most 25 + 3 words already in the FIFO, one of them still
in the ring's push register. The 32 words of the chunk then fill it to 60 of
64, below the full mark, which is never reached in operation. A word offered
while the FIFO is full is dropped, and simulation reports it as an error. The
write enable sees only the full flop, and the read side moves one word per
clk_core cycle through a single output register.

At that size the SDRAM side refills a chunk in about 45 clk_sdram cycles
(89 M words/s), faster than clk_core can take words (54 M words/s), so the
readback runs at the rate of the host.

Registers
=========

The trace range is 0x0400 to 0x04FF. Offsets not listed read 0xBAD0ADD5.

======  ==============  ======  ================================================
Offset  Name            Access  Meaning
======  ==============  ======  ================================================
0x00    STATUS          R       see below
0x00    CONTROL         W       bit 0 start, bit 1 stop, bit 2 clear the refused
                                and cut bits, bit 3 clear DROPPED, DROP_FIRST,
                                DROP_LAST and HIGH_WATER
0x01    DROPPED         R       records lost, saturating at 2^32 - 1
0x02    DROP_FIRST      R       first lost record since the last clear: bits
                                31:16 tag, 15:10 group, 9 engine, 0 valid
0x03    DROP_LAST       R       last lost record, as DROP_FIRST
0x04    RECORDS         R       records written since the start
0x05    END_POINTER     R       write pointer in words, the end of a frozen ring
0x06    WRAP_COUNT      R       wraps since the start
0x07    TRACE_WORDS     R       words in the frozen trace, 0 when none
0x08    READ_POSITION   RW      next readback word from the oldest, a write
                                seeks and is refused unless a trace is present
0x09    RING_WORDS      RW      ring size in words of the next start, a power
                                of two from 512 to 2^RING_LOG2, other writes
                                are ignored
0x0A    HIGH_WATER      R       highest record FIFO level since the last clear
======  ==============  ======  ================================================

HIGH_WATER follows the level of the record FIFO only while its core side is
open. The FIFO pointers have no reset, and until the flush handshake has
cleared both sides their difference is no fill, so a core reset returns
HIGH_WATER to 0 and it stays there until records arrive. An SDRAM reset
alone keeps the mark.

=====  ================================================================
Bit    STATUS
=====  ================================================================
0      capturing (start sent and no stop yet)
1      frozen trace held
2      frozen trace has wrapped
3      a readback, seek or start was refused (sticky)
4      ring lost by an SDRAM reset (sticky, cleared by a start)
5      SDRAM initialized
6      readback in progress
7      a readback was cut short by a reset and padded (sticky)
8      ``present``
9      DROPPED is not zero
10     the SDRAM side is capturing
=====  ================================================================

A start while a readback runs is refused. A stop while nothing is captured
does nothing. RECORDS, END_POINTER, WRAP_COUNT, TRACE_WORDS, READ_POSITION and
bits 1, 2, 5 and 10 of STATUS come from the SDRAM side through the status
handshake and are up to about 20 core cycles old.

Resets
======

An SDRAM reset alone loses the ring and its pointers and stops the capture.
Both FIFOs close. The core side sets the lost bit, and every record that
arrives while the record FIFO is closed is counted as dropped. Records that
were already in the FIFO are lost with the ring and not counted, and so are
the few written in the two core cycles before the reset is seen on the core
side. Capture stays stopped after the reset. A readback in progress ends with
the words still due sent as 0xFFFFFFFF, so the host never waits for words
that cannot come, and the cut bit is set. The controller runs its full
initialization again. The SDRAM itself gets no refresh while the domain is
held in reset.

A USB reset alone does not reach the trace unit. When it cuts the reply to a
TRACE command, the host bridge still takes the rest of the readback at one
word per cycle and drops it, because a request cannot be ended early
(Host bridge and register path, Resets). The readback therefore ends as a
whole one does, the frozen ring is kept and READ_POSITION points past the
whole request.

A core reset alone flushes the record FIFO, which the SDRAM side treats as a
stop, so the ring up to the reset stays readable. A readback in progress
ends after the chunk already requested from the controller, whose words are
dropped, so that a read request never falls before it is served. The core
side restarts with its counters at 0 and sees the frozen trace as present
once the FIFOs have reopened.

No FIFO accepts a word while either of its sides is in reset or the flush
handshake has not finished.

Clock crossings
===============

=============================  =========================  ==========================
Crossing                       From, to                   Method
=============================  =========================  ==========================
record FIFO pointers           clk_core, clk_sdram        gray pointers, two flops
record FIFO flush              both                       ``cdc_reset_handshake``
readback FIFO pointers         clk_sdram, clk_core        gray pointers, two flops
readback FIFO memory           clk_sdram, clk_core        read after its pointer
readback FIFO resets           both                       ``reset_sync`` per side
status snapshot toggle         clk_sdram, clk_core        two flops
status acknowledge toggle      clk_core, clk_sdram        two flops
status snapshot data (152 b)   clk_sdram, clk_core        toggle handshake
=============================  =========================  ==========================

The status snapshot crosses by a toggle handshake. In clk_sdram the
snapshot register (``status_sdram``) loads the live state and inverts the
toggle ``publish`` in the same cycle, and only while ``publish`` equals the
synchronized acknowledge. In clk_core the toggle passes a two-flop
synchronizer, and the cycle in which it differs from the acknowledge
``taken`` copies the register into ``status_core`` and inverts ``taken``.
The copy samples the register directly, with no logic between.

The bus is stable whenever it is sampled. The register last changed at the
clk_sdram edge that inverted ``publish``, and clk_core sees that inversion
only after two of its own edges, so the bus has settled for at least one
core period (18.5 ns) before the sample, less the skew between the toggle
and the data routes. The register cannot change again until the inverted
``taken`` has crossed two clk_sdram flops, at least two SDRAM periods
(16 ns) after the sample. The register has no reset and does not load
while the SDRAM domain is in reset, so an SDRAM reset cannot change it under
a sample either. If the cleared ``publish`` differs from ``taken``, the core
side copies the last snapshot once more, whole, and the record FIFO, which
the same reset closes, then hides it. The routed delay of every data bit must stay under one core period, as
for a gray pointer bit.

A closed record FIFO means that the SDRAM side may hold stale state, so the
core side counts a copy only once a snapshot has been taken while the FIFO
is open, and reads zeros otherwise.

The readback FIFO memory is written in clk_sdram in the same edge as the
write pointer moves, and clk_core reads a word only after that pointer has
passed its two synchronizer flops, so the word is stable when read.

The crossing check (``make crossings``) must accept the 152 snapshot bits
as a handshake: a source register with a load enable, sampled with no logic
between by a register whose enable comes from a two-flop synchronizer of the
source domain. A check that knows only synchronizers and FIFO memories
reports them as single-flop captures, and they then need the waiver
``sdram core (^|\.)status_sdram$`` with this section as its reason.

SDRAM interface timing
======================

Every output (address, bank, RAS_N, CAS_N, WE_N, DQM and DQ) leaves an
output register in its I/O cell, clocked on the rising edge of clk_sdram.
The DQ output enables leave 32 fabric flops, one beside each pin, which
load in the plan cycle of a write, so the bus is driven from the cycle
before WRITE and the enable's path has a cycle more than the data. The pad
registers take an active-high reset from a flop of their own. sdram_clk is
the phase-shifted PLL output through an ODDRX1F. Read data is captured in
the input register of each DQ I/O cell on the falling edge of clk_sdram and
moved to a fabric flop on the rising edge half a cycle later. The first
word of a read is captured on the falling edge 4.5 cycles after the edge
that loads READ into the command register (READ_LATENCY is 6 on the
rising-edge count).

The top level must set sdram_clk to lag clk_sdram by 4.8 ns (216 degrees at
125 MHz). With the 625 MHz VCO of the SDRAM PLL (1.6 ns per VCO period and
the secondary output divided by 5) that is three VCO periods,
``SDRAM_COARSE_PHASE = 7`` and ``SDRAM_FINE_PHASE = 0`` in ``rdoq_clocks``.
The usable range is 4.0 to 5.5 ns. The top level sets these values, and the
top-level testbench shows the pin clock 4.8 ns after clk_sdram.

==============================================  ============  ==========
Figure (all assumed)                            Min           Max
==============================================  ============  ==========
FPGA output register to pin, LVCMOS33 (t_out)   3.5 ns        5.0 ns
PLL output to sdram_clk pin via ODDRX1F (t_ck)  3.5 ns        5.0 ns
Board flight, clock and signals matched         0.5 ns        0.5 ns
Board mismatch between clock and a signal       -0.2 ns       0.2 ns
SDRAM input setup and hold (tIS, tIH)           1.5 ns        0.8 ns
SDRAM access time at CAS latency 3 (tAC)                      5.4 ns
SDRAM output hold (tOH)                         2.5 ns
FPGA input pin to capture register, with setup  1.0 ns        2.0 ns
and hold folded in (t_in)
==============================================  ============  ==========

With a phase lag p, commands and write data launched at time 0 reach the
SDRAM between t_out min and t_out max, and the SDRAM samples them at
p + t_ck. Setup needs p + t_ck min - 1.5 >= t_out max + 0.2, so p >= 3.2 ns.
Hold needs p + t_ck max + 0.8 <= 8.0 + t_out min - 0.2, so p <= 5.5 ns.

For reads the SDRAM drives each word from tAC after one of its clock edges
until tOH after the next. The first word is therefore valid at the capture
flop from p + t_ck max + 16 + 5.4 + 1.0 + 2.0 = p + 29.4 ns until
p + t_ck min + 24 + 2.5 + 1.0 + 1.0 = p + 32.0 ns. The falling edge at 36 ns
lies in that window for 4.0 <= p <= 6.6 ns.

=============================  ===============  ==========
Path at p = 4.8 ns             Requirement      Margin
=============================  ===============  ==========
command and write data setup   p >= 3.2 ns      1.6 ns
command and write data hold    p <= 5.5 ns      0.7 ns
read data setup                p <= 6.6 ns      1.8 ns
read data hold                 p >= 4.0 ns      0.8 ns
=============================  ===============  ==========

The two hold margins are the smallest, and they pull in opposite directions,
so a part or board faster than assumed moves the best phase and the range
must be checked again with the real figures.

The testbench runs the nominal corner (t_out and t_ck 4.25 ns, t_in 1.3 ns)
and four corners at p = 4.8 ns: all delays slow, all fast, a late clock with
early data, and an early clock with late data. The SDRAM model checks setup
and hold on every command and write beat and drives unknown data outside the
read window, so a capture outside the window fails the record compare. Two
runs at phases outside the range (3.0 ns at the fast corner, 6.2 ns with a
late clock) must fail, and do.

Throughput
==========

At 1080p60 both engines give 23.3 M records/s, 46.7 M words/s, 37% of the
125 M words/s of the bus. A refresh costs about 16 cycles in 880 (precharge,
tRP, tRFC, then activate and tRCD) and a page change about 10 cycles in 512,
so the controller can move about 96% of the bus, 3.8 Gb/s, well above the
2.8 Gb/s usable that the specification assumes. The planning cycle adds one
cycle to each burst that starts from IDLE, which lowers the measured drain
rate by about 0.1%.

The record FIFO absorbs bursts of both engines at one record per cycle each.
The FIFO fills by about 0.9 records per core cycle in such a burst, so its
2,048 entries cover about 2,300 cycles of it.

Verification
============

``make -C tests/trace check`` builds the testbench with Icarus Verilog against
the project's SDRAM model (``sim/sdram/sdram_model.sv``) and runs the
following. Icarus is used because the model drives unknown values outside the
read data window and both sides share the DQ bus with board delays, which a
two-state simulator cannot show. The last line gives the totals and the exit
status is non-zero on any failure. A simulation error message in any run
counts as a failure. The wrap and reset runs shorten the initialization wait
to 2,500 cycles, and the model's power-up check with it.

============  ===========================================================
Run           Content
============  ===========================================================
rate          full 64 MB ring, real 200 us initialization, 60,000 core cycles
              at 18% per engine plus a 500-cycle burst of both engines every
              10,000 cycles (23.8 M records/s), stop, read back and compare
              every record with the host ready 7 cycles in 8 and check that
              the readback reaches 1.3 Gb/s, then both engines at full rate
              to measure the drain and check the drop count and first lost
              tag
wrap          4,096-word ring wrapped three times, a readback request refused
              while capturing, readback of the newest 2,048 records, a seek
              and a read across the end of the trace, then a READ_POSITION
              write and a CONTROL start each in the cycle in which the
              requester sees ``present``, with the request in the next
              cycle, which must be taken after the seek and ahead of the
              start, a capture after that start, four RING_WORDS writes
              that are not a valid size and must be ignored, and a quarter
              ring set through RING_WORDS, wrapped and read back
reset         a board reset of 2 us from record FIFO pointers given a
              power-up state drawn from the seed (Icarus would leave them at
              x), after which HIGH_WATER must read 0, then an SDRAM reset
              alone for 2 us in mid-capture with both engines at full rate,
              a register read, a readback request and a record in the first
              core cycle after the reset, and HIGH_WATER, cleared just before
              it, at most 16 after it, then a new capture and readback, then
              a core reset alone in mid-capture with a register read and a
              readback request in the first cycle after it, HIGH_WATER 0
              after it, and a readback of the ring frozen by that reset, then
              an
              SDRAM reset alone after 200 words of a readback and another
              with 16 words to go, each followed by a new capture whose
              readback must be whole
corners       the wrap run at the four pad delay corners, and at two phases
              outside the range, which must fail
eager start   the wrap run with every request in the cycle in which
              ``present`` is seen, which breaks the rule above and must fail
              the handshake check
sdram model   legal sequence, then one deliberately bad sequence each for
              tRCD, tRAS, tRP, tRC, tRFC, tWR, the refresh interval and control
              hold, each of which the model must report
============  ===========================================================

==========================================  ========================
Result (nominal corner)                     Value
==========================================  ========================
offered load in the rate run                23.80 M records/s, 1.52 Gb/s
records dropped at that load                0
record FIFO high water at that load         449 of 2,048
readback with the host ready 7 cycles in 8  47.2 M words/s, 1.51 Gb/s
drain with both engines saturated           60.3 M records/s, 3.86 Gb/s
refreshes during 1.11 ms of capture         157
SDRAM model timing violations               0
==========================================  ========================

The readback rate is the host's own (54 MHz x 7 / 8 = 47.25 M words/s), so
the trace unit does not hold it back.

In every run the testbench compares each request with the unit's decision.
A request counts as taken on the requester's side when ``present`` was high
in the cycle before it and no request went out in that cycle. Any request on
which the requester and the unit differ fails the run.

In simulation the controller checks that the registered requests and row
compares it plans from are never stale, that every plan is still valid when
it is issued and names one command, and that no precharge is issued before
tRAS or tWR. The readback FIFO reports a word written while it is full, and
the ring checks its registered write request against the flags it is made
of. Each of these messages fails the run.

The top-level testbench (``make -C tests/top check SCENARIOS=trace``)
captures 5,100 records of 240 TUs through the real top level, reads the frozen
ring back with a TRACE command and replays it against the model. Two more
scenarios exercise the trace unit through the pads. In ``trace_wrap`` the ring
is set to 4,096 words through RING_WORDS and the 5,100 records wrap it twice.
A TRACE command sent while the capture runs must be answered with status 1
and no words, with STATUS bit 3 clear, and the frozen ring must hold the
newest 2,048 records of each engine's model trace in order. In
``trace_usb_reset`` the first 60 TUs of each candidate are captured, and while
the other 60 run, a TRACE command for 4,000 of the 5,100 words is cut by a
USB clock stop of 3 us. That stop drops the USB PLL's lock and resets the USB
domain alone. A trace STATUS read is waiting as the reset ends, a TRACE command
for the last 1,100 words follows it, and after a seek to 0 the first 4,000
words are read again. The words of both readbacks must replay identically.

=========================  ============================================  ========
Scenario (last run)        Result                                        Run time
=========================  ============================================  ========
``trace_wrap``             2,048 of 5,100 records read back, all newest   49 s
                           and identical, 2 wraps, refused TRACE
                           answered 0x4100_0010 with no words
``trace_usb_reset``        2,120 of 4,000 words received before the       54 s
                           reset, TRACE header then held 1,668 cycles,
                           5,100 words replayed identically
=========================  ============================================  ========

Both scenarios fail on a trace unit and host bridge without the ring size
register and the dropped readback. ``trace_wrap`` then reads RING_WORDS as
0x0100_0000 and finds no wrap, and in ``trace_usb_reset`` the seek and both
TRACE commands after the reset are refused. It passes
when every record matches the model's record of the same engine, tag, group
and input CRC, and each engine's records come back in the model's order. Its
SDRAM is a functional model that samples commands and write data at the pin
clock edge and drives read data 11.95 ns after it (clock pad and flight,
access time, flight and input pad at their nominal figures). The capture
point of the controller depends on those delays, so a model without them
returns each word one beat early.

Out-of-context timing
=====================

``make -C tests/trace timing`` synthesizes the unit alone
(``synth_ecp5 -nowidelut``) and places and routes it with
``nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7
--placer static`` at 167 MHz for clk_sdram and 72 MHz for clk_core, seeds 1
and 2. Without pads the DQ tristate is turned into plain logic for this run,
so the pad paths above are not part of it. The first two rows below were
recorded on commit 30aff1a with the block RAM output register added to the
crossing FIFO, in the trace unit's run record under the block RAM output
register. The next two were run on commit 60c896e, before the readback port
was registered, and the last two with the registered port.

===============  ====  ==================  ==================
Build            Seed  clk_sdram (167)     clk_core (72)
===============  ====  ==================  ==================
30aff1a          1     185.8 MHz, pass     131.8 MHz, pass
30aff1a          2     196.6 MHz, pass     131.0 MHz, pass
60c896e          1     181.7 MHz, pass     123.6 MHz, pass
60c896e          2     161.9 MHz, fail     134.7 MHz, pass
registered port  1     202.3 MHz, pass     152.3 MHz, pass
registered port  2     200.4 MHz, pass     144.2 MHz, pass
b33560d          1     196.9 MHz, pass     149.3 MHz, pass
b33560d          2     193.5 MHz, pass     143.2 MHz, pass
ring size        1     195.7 MHz, pass     120.2 MHz, pass
ring size        2     182.0 MHz, pass     140.4 MHz, pass
mark held        1     189.1 MHz, pass     130.8 MHz, pass
mark held        2     190.4 MHz, pass     141.0 MHz, pass
69ffb5c          1     181.7 MHz, pass     132.0 MHz, pass
69ffb5c          2     182.0 MHz, pass     130.6 MHz, pass
release flops    1     191.9 MHz, pass     152.8 MHz, pass
release flops    2     176.5 MHz, pass     136.9 MHz, pass
===============  ====  ==================  ==================

The mark held rows hold HIGH_WATER while the record FIFO is closed. The
69ffb5c rows add the ring's record loading whenever it is not filled, the
SDRAM pad reset flop and 32 data enable flops of the FPGA view of
rdoq_flop_bank. The release flops rows are the tree after 5a00a6d, whose
data pins are rdoq_tristate_pads with its 32 release flops; the run keeps
the generic view of that module, whose tristate it turns into plain logic.

The b33560d rows are the registered port again with the tools of the ring
size rows, which add the RING_WORDS register. The clk_core path of ring
size seed 1 runs from the record FIFO's flush flag through its write
enable, logic that the register does not touch.

The registered port changes only clk_core logic, so the clk_sdram figures
move with placement alone. The seed 2 miss on 60c896e starts at the ring's
``none_available`` flag and has 5.09 ns of its 6.17 ns in routing.

The unit now uses 1,851 LUT4, 356 CCU2C, 32 TRELLIS_DPR16X4, 1,998 flops and
8 DP16KD. Counting two LUTs for each carry cell and six for each distributed
RAM, as the per-unit report does, that is 2,755 LUTs against 3,500 planned.
The ring size register and the mask that a start carries add 80 LUT4, 48
CCU2C and 74 flops to the 1,771 LUT4, 308 CCU2C and 1,924 flops that the
same tools give for b33560d.
The registered port adds 47 LUT4 and 53 flops to the 1,680 LUT4 and 1,871
flops of 60c896e.

The record FIFO's banks (``cdc_fifo_bank``) read through the block RAM output
register, which takes the place of their capture flops and keeps the read
latency at two cycles. Before that change the worst SDRAM path on both seeds
was the block RAM clock-to-output (5.05 ns) with 1.1 to 1.3 ns of routing to
the capture flop, and the same target gave 160.7 and 158.7 MHz. No limiting
path now starts at a block RAM. The worst SDRAM path runs from the ring's
write address into the controller's read plan, 5.38 ns of which 3.88 ns are
routing.

Known issues
============

- A crossing check that does not recognize handshakes needs the waiver given
  under `Clock crossings`_ for the status snapshot bits.
- The optional capture of input words for a chosen tag range is not built.
- A dropped record leaves no marker in the ring itself, so replay must take
  the lost range from DROP_FIRST, DROP_LAST and DROPPED.
- Every SDRAM, pad and board figure of the interface budget is assumed.
