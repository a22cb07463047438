RDOQ subsystem interface
########################

This page gives what is seen at the device pins, on the link and on the
register bus. Bit 0 is the least significant bit of every field.

Link
====

Word and lane mapping
---------------------

The link moves one 64-bit word per 120 MHz word clock. Lane i carries bits
4i+3 to 4i of every word, bit 4i first in time, at 480 Mb/s DDR on a 240 MHz
forwarded clock. The clock pair toggles continuously. At the transmitter it
has an edge at the centre of each bit of every lane, rising in bits 4i and
4i+2 and falling in bits 4i+1 and 4i+3.

Word types
----------

Outside a block every word is an idle word, a training word, a marker word
or a header. Inside a block the receiver counts payload words from the
header's length and reads the word after them as the trailer.

=========  ===========================  ==========================================
Word       Value                        Use
=========  ===========================  ==========================================
TRAIN      0x5555_5555_5555_5555        training preamble and bursts, and idle
MARK0      0x0000_0000_0000_0000        first two words of the marker
MARK1      0xFFFF_FFFF_FFFF_FFFF        last two words of the marker
=========  ===========================  ==========================================

A marker is MARK0, MARK0, MARK1, MARK1. On every lane it is the only place
where eight zero bits are followed by a one, and that one is bit 4i of the
third marker word.

Block header
------------

========  =====  ===========================================================
Bits      Name   Meaning
========  =====  ===========================================================
63:48     sync   0xB4C3
47:32     seq    sequence number, counted separately for each candidate
31        cand   candidate, 0 or 1
30        rst    first block of this candidate after a transmitter reset
29        perr   payload-error bit of this candidate's previous block
28:20     len    payload words, 1 to 256
19:11     first  payload offset of the first TU that starts here, 0x1FF none
10:8      rep    restart epoch, incremented at every transmitter reset
7:0       hcrc   CRC-8 (polynomial 0x07, initial value 0, not reflected, no
                 final XOR) over bits 63:8, most significant byte first
========  =====  ===========================================================

Block trailer
-------------

========  =====  ===========================================================
Bits      Name   Meaning
========  =====  ===========================================================
63:33     -      zero
32        err    payload-error bit of this block
31:0      pcrc   CRC-32 (polynomial 0x04C11DB7, initial and final value
                 0xFFFFFFFF, not reflected) over the payload words and then
                 bits 63:32 of the trailer, most significant byte first
========  =====  ===========================================================

TU descriptor
-------------

A TU is its descriptor followed by N * N / 4 coefficient words in raster
order. Coefficient x of row y is bits 16k+15 to 16k of word y * N / 4 +
floor(x / 4), with k = x mod 4.

========  ======  ==========================================================
Bits      Name    Meaning
========  ======  ==========================================================
63:48     tag     TU tag, incremented by one per TU of a candidate
47:46     size    log2(N) - 2
45        comp    0 luma, 1 chroma
44:43     scan    0 up-right diagonal, 1 horizontal, 2 vertical, 3 as 0
42:37     qp      QP, used as 51 above 51
36        sbh     sign hiding enable
35:0      -       zero
========  ======  ==========================================================

Result record
-------------

Each TU leaves as its result record followed by its level words, four 16-bit
levels per word, lowest position in bits 15:0. In scan order the words carry
scan positions 0 to K, the last word padded with zeros. In raster order they
carry every word of the TU with the levels after K set to zero. A TU that is
not coded, damaged or not, and a lost report carry no level words.

========  ======  ==========================================================
Bits      Name    Meaning
========  ======  ==========================================================
63:48     tag     TU tag, or the first lost tag of a lost report
47:38     last    last scan position K, 0 when not coded
37:36     size    log2(N) - 2
35        order   0 scan, 1 raster
34        coded   at least one nonzero level
33        dmg     TU damaged by a link fault, levels are of zero-padded input
32        lost    lost report
31:30     epoch   table epoch used for this TU
29:26     exp     cost exponent e
25:0      cost    cost mantissa m, or the number of lost TUs of a lost report
========  ======  ==========================================================

Trace record
------------

One record per group processed, in processing order.

========  ======  ==========================================================
Bits      Name    Meaning
========  ======  ==========================================================
63:48     tag     TU tag
47:42     group   group index in scan order
41        eng     engine
40:39     epoch   table epoch
38        zero    group zeroed at the group stage
37        cand    group has a last position candidate
36:33     pos     in-group scan position of the group's candidate, 0 if none
32:28     nz      nonzero l* before zeroing, 0 to 16
27:16     sum     sum of absolute l* before zeroing, saturated at 4095
15:0      icrc    CRC-16 (polynomial 0x1021, initial 0xFFFF, not reflected, no
                  final XOR) over the 16 input
                  coefficients in in-group scan order, each most significant
                  byte first
========  ======  ==========================================================

Top-level ports
===============

Differential pairs are single ports on the P pin with an LVDS I/O type.

===============  ===  =====  =================================================
Port             Dir  Width  Function
===============  ===  =====  =================================================
osc_25m          in   1      25 MHz board oscillator
reset_n          in   1      board reset, active low
led              out  4      status LEDs
test             out  8      test header
rx_clk           in   1      receive forwarded clock, LVDS
rx_data          in   16     receive data lanes, LVDS
tx_clk           out  1      transmit forwarded clock, LVDS
tx_data          out  16     transmit data lanes, LVDS
sdram_clk        out  1      SDRAM clock, 125 MHz shifted
sdram_a          out  13     SDRAM address
sdram_ba         out  2      SDRAM bank
sdram_ras_n      out  1      SDRAM row strobe
sdram_cas_n      out  1      SDRAM column strobe
sdram_we_n       out  1      SDRAM write enable
sdram_dqm        out  1      SDRAM data mask, all four bytes
sdram_dq         io   32     SDRAM data
usb_clk          in   1      USB FIFO clock, 100 MHz
usb_data         io   32     USB FIFO data
usb_be           io   4      USB FIFO byte enables
usb_txe_n        in   1      USB FIFO transmit space available
usb_rxf_n        in   1      USB FIFO receive data available
usb_wr_n         out  1      USB FIFO write strobe
usb_rd_n         out  1      USB FIFO read strobe
usb_oe_n         out  1      USB FIFO data output enable
===============  ===  =====  =================================================

Register map
============

Registers are 32 bits wide at word addresses on the register bus, which runs
in clk_core with the host bridge as its only master. Each unit owns one range.
Bits that a table does not name read as 0 and are ignored on a write.

=============  ==========================================================
Range          Unit
=============  ==========================================================
0x0000-0x00FF  global control and status
0x0100-0x01FF  receive link
0x0200-0x02FF  transmit link
0x0300-0x03FF  speed bridges
0x0400-0x04FF  trace capture and SDRAM controller
0x0500-0x05FF  host bridge and test-tile injector
0x1000-0x17FF  engine 0
0x1800-0x1BFF  tile buffer 0
0x1C00-0x1FFF  level buffer and packer 0
0x2000-0x27FF  engine 1
0x2800-0x2BFF  tile buffer 1
0x2C00-0x2FFF  level buffer and packer 1
=============  ==========================================================

Access timing
-------------

The decoder registers each request, passes it to the unit that owns the
range and returns the unit's acknowledge and read data one cycle later.
Counted from the cycle in which ``valid`` rises, an access is acknowledged
as follows.

==================================================  ==========================
Access                                              Acknowledge (core cycles)
==================================================  ==========================
global, bridge, trace, host, tile and level          3
registers, engine TABLE_STATUS and TABLE_COMMIT,
receive STATUS, transmit STATUS, and any offset
that these units leave unmapped
engine table entry                                  3, or held while the
                                                    engine copies a bank
receive registers in rx_sclk                        9 to 11 for a read, 8 to 9
                                                    for a CONTROL write that
                                                    clears or retrains, 67
                                                    with data 0 when rx_sclk
                                                    is stopped
transmit registers in tx_sclk                       about 8, 67 with data
                                                    0xBAD0_ADD5 when the tx
                                                    domain is in reset or
                                                    has no clock
unmapped offset inside an engine range              18
address outside every range                         16
unit silent for 1,024 cycles                        1,024, data 0xBAD0_ADD5,
                                                    STATUS bit 6 set
==================================================  ==========================

In the tables, "at the acknowledge" means that the write has taken effect
by the cycle in which the decoder acknowledges it. A read returns the value
that the register held one or two cycles before that acknowledge. Unmapped offsets inside the ranges of the global, bridge,
receive, transmit, trace, host, tile and level units read 0xBAD0_ADD5, and a
write to them has no effect.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x0000
     - ID
     - R
     - 0x5244_4F51
     - -
     - 31:0 constant
   * - 0x0001
     - VERSION
     - R
     - 0x0001_0000
     - -
     - 31:0 constant
   * - 0x0002
     - CONTROL
     - RW
     - 0
     - at the acknowledge
     - 1:0 host feeds tile buffer 1, 0 in place of the speed bridge,
       11:8 test header select
   * - 0x0003
     - DOMAIN_RESET
     - RW
     - 0
     - reset asserted at the acknowledge, see `Contention and ordering`_
     - 0 rx, 1 tx and 2 sdram held in reset while set, 3 usb reset pulse
       (a write of 1 starts 64 core cycles of reset, reads 1 while it
       lasts), 11:8 rx, tx, sdram and usb in reset now (read only)
   * - 0x0004
     - STATUS
     - R, W1C
     - see text
     - at the acknowledge
     - 3:0 core, tx, sdram and usb PLL locked, 4 rx clock lost now, 5 rx
       clock lost since cleared, 6 register bus timeout since cleared,
       11:8 rx, tx, sdram and usb in reset now
   * - 0x0005
     - SCRATCH
     - RW
     - 0
     - at the acknowledge
     - 31:0 no function

A write of 1 to STATUS bit 5 or 6 clears it unless its cause is present in
the same cycle. Bits 3:0 and 11:8 pass through two-flop synchronizers, so
they lag their sources by two core cycles. Bit 5 reads 1 after every core
reset, because the receive clock monitor reports the clock as lost while it
restarts the receive gearing. The test select chooses the test header
contents.

======  =====================================================================
Select  test[7:0]
======  =====================================================================
0, 3-F  DOMAIN_RESET bits 11:8 (7:4), STATUS bits 3:0 (3:0)
1       rx valid (7:6), rx ready (5:4), tx valid (3:2), tx ready (1:0)
2       host select (7:6), injector ready (5:4), trace valid (3:2), bus
        valid (1), bus ack (0)
======  =====================================================================

The LEDs show the core heartbeat (led[0], bit 24 of a core cycle counter,
1.6 Hz), the receive clock present (led[1]), the core, transmit and SDRAM
PLLs locked (led[2]) and the USB PLL locked (led[3]).

Receive link registers
----------------------

The counters live in rx_sclk and are read through a request and acknowledge
handshake, which takes a snapshot of the selected register in rx_sclk, so a
read never returns a value torn between two counts. They are cleared by a
core reset and by CONTROL bit 0, never by an rx reset or a clock loss.
Counter 0 of each candidate is 32 bits and wraps. All other counters are 16
bits and saturate at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x0100
     - STATUS
     - R
     - 0x5
     - -
     - 0 rx clock lost, 1 aligned, 2 not aligned (training, or waiting for
       the receive clock)
   * - 0x0101
     - CONTROL
     - W
     - 0
     - in rx_sclk before the acknowledge
     - 0 clear every receive counter, 1 retrain every lane. Reads 0.
   * - 0x0102
     - LINK
     - R
     - 0
     - -
     - 15:0 losses of alignment while aligned (misaligned marker, 30,000
       words without a good marker, retrain request), 31:16 training
       failures. The first alignment, an rx reset and a clock loss are not
       counted.
   * - 0x0110-0x0119
     - CAND0_0 to CAND0_9
     - R
     - 0
     - -
     - counter k of candidate 0 at 0x0110 + k
   * - 0x0120-0x0129
     - CAND1_0 to CAND1_9
     - R
     - 0
     - -
     - counter k of candidate 1 at 0x0120 + k
   * - 0x0140-0x014F
     - LANE_0 to LANE_15
     - R
     - 0
     - -
     - 6:0 delay tap, 9:8 bit slip, 13:12 word delay of lane i at
       0x0140 + i, 0 until the lane is trained

===  =======================  ==================================================
k    Counter                  Counted when
===  =======================  ==================================================
0    blocks accepted          a block passes rule 6 and is stored
1    header errors            a word outside a block has the sync and a bad
                              CRC, by its unprotected candidate bit
2    payload CRC errors       rule 6, CRC failure
3    payload-error flags      rule 6, err set and CRC good
4    missing blocks           rule 3, the sequence difference
5    TUs damaged              a TU is completed as damaged
6    TUs lost                 the tag count of every lost report
7    protocol errors          rule 4 and the rule 7 offset mismatch
8    overflow drops           a good block not stored for lack of space
9    resynchronizations       resync is cleared at a block's first offset
===  =======================  ==================================================

A CONTROL write is acknowledged once the rx_sclk side has served it, so the
clear or the retrain has started when the acknowledge returns. A write of 0
to CONTROL is acknowledged at once and does nothing.

Transmit link registers
-----------------------

STATUS is answered in clk_core. The other registers live in tx_sclk, are
reached through a toggle handshake and are reset by the tx domain reset.
The counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x0200
     - STATUS
     - R
     - 0
     - -
     - 0 transmit PLL locked, 1 gearing started, 2 running (the first
       marker after the tx reset has been sent)
   * - 0x0201
     - CLOSE_IDLE
     - RW
     - 128
     - in tx_sclk before the acknowledge
     - 15:0 tx_sclk cycles without a word after which a partly filled
       block is closed and sent. Takes effect in tx_sclk before the
       acknowledge returns.
   * - 0x0202
     - BLOCKS0
     - R
     - 0
     - -
     - blocks of candidate 0 sent
   * - 0x0203
     - BLOCKS1
     - R
     - 0
     - -
     - blocks of candidate 1 sent
   * - 0x0204
     - MARKERS
     - R
     - 0
     - -
     - markers sent, preamble marker included
   * - 0x0205
     - ERROR_BLOCKS
     - R
     - 0
     - -
     - blocks sent with the trailer's err bit set

A block is closed when it holds 256 payload words or when no word has been
taken for CLOSE_IDLE cycles. A block that carries a word flagged damaged
(``dmg``) is sent with err set.

Speed bridge registers
----------------------

Levels are in 72-bit link-side words and saturate at 4,095. The inbound level
is that of the rx to core FIFO seen from the core side, the outbound level
that of the core to tx FIFO seen from the core side.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x0300, 0x0310
     - IN_HIGH_WATER
     - R
     - 0
     - -
     - 11:0 highest inbound level of bridge 0, 1
   * - 0x0301, 0x0311
     - OUT_HIGH_WATER
     - R
     - 0
     - -
     - 11:0 highest outbound level of bridge 0, 1
   * - 0x0302, 0x0312
     - HIGH_WATER_CLR
     - W
     - 0
     - at the acknowledge
     - 0 sets both marks of bridge 0, 1 to the present level. Reads 0.

Trace registers
---------------

STATUS and CONTROL share offset 0x00. RECORDS, END_POINTER, WRAP_COUNT,
TRACE_WORDS, READ_POSITION and STATUS bits 5 and 10 are copied from the
SDRAM side as one snapshot and can be up to about 20 core cycles old. The
other registers are in clk_core.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x0400
     - STATUS
     - R
     - 0
     - -
     - 0 capture started and not yet stopped, 1 frozen trace held, 2 frozen
       trace has wrapped, 3 readback, seek or start refused (sticky), 4 ring
       lost by an SDRAM reset (sticky, cleared by a start), 5 SDRAM
       initialized, 6 readback in progress, 7 readback cut short and padded
       (sticky), 8 trace present, 9 DROPPED not zero, 10 SDRAM side
       capturing
   * - 0x0400
     - CONTROL
     - W
     - 0
     - at the acknowledge, on the SDRAM side once the command has crossed the record FIFO
     - 0 start, 1 stop, 2 clear STATUS bits 3 and 7, 3 clear DROPPED,
       HIGH_WATER and bit 0 (valid) of DROP_FIRST and DROP_LAST, whose
       other fields keep their values until the next lost record
   * - 0x0401
     - DROPPED
     - R
     - 0
     - -
     - records lost, saturating at 0xFFFF_FFFF
   * - 0x0402
     - DROP_FIRST
     - R
     - 0
     - -
     - first record lost since the last clear: 31:16 tag, 15:10 group, 9
       engine, 0 valid
   * - 0x0403
     - DROP_LAST
     - R
     - 0
     - -
     - last record lost, fields as DROP_FIRST
   * - 0x0404
     - RECORDS
     - R
     - 0
     - -
     - records written since the start
   * - 0x0405
     - END_POINTER
     - R
     - 0
     - -
     - 24:0 ring write pointer in 32-bit words
   * - 0x0406
     - WRAP_COUNT
     - R
     - 0
     - -
     - ring wraps since the start
   * - 0x0407
     - TRACE_WORDS
     - R
     - 0
     - -
     - 24:0 words in the frozen trace, 0 when none
   * - 0x0408
     - READ_POSITION
     - RW
     - 0
     - seek sent at the acknowledge
     - 24:0 next readback word counted from the oldest. A write seeks when
       a frozen trace is held and no readback or seek is pending, and sets
       STATUS bit 3 otherwise.
   * - 0x0409
     - RING_WORDS
     - RW
     - 0x0100_0000
     - at the next start
     - 24:0 ring size in 32-bit words for the next start. A write of a power
       of two from 0x200 to 0x0100_0000 sets it, and any other value is
       ignored. A frozen trace keeps the size that it was captured with.
   * - 0x040A
     - HIGH_WATER
     - R
     - 0
     - -
     - 11:0 highest record FIFO level since the last clear

A start is taken only while no readback runs, and a refused start sets
STATUS bit 3. A start or stop goes to the SDRAM side in order with the
records, so STATUS bit 0 changes in the cycle after the write while bit 10
follows when the SDRAM side has acted on it. A stop while nothing is
captured does nothing.

Host bridge registers
---------------------

The counters are 32 bits, wrap, and are cleared by a core reset, by a USB
reset and by any write to HOST_STATUS.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x0500
     - HOST_STATUS
     - R, W
     - 0
     - at the acknowledge
     - 0 a word was taken by the USB FIFO behind a refused one (sticky
       until a USB or core reset), 1 trace present. A write clears the
       three counters.
   * - 0x0501
     - COMMANDS
     - R
     - 0
     - -
     - command headers, each counted when it is taken, so a READ of
       COMMANDS counts its own header
   * - 0x0502
     - BAD_COMMANDS
     - R
     - 0
     - -
     - headers with an unknown opcode
   * - 0x0503
     - INJECTED
     - R
     - 0
     - -
     - link words injected into either tile buffer

Engine registers
----------------

Each engine keeps an active and a shadow copy of both rate tables, and the
register bus reaches only the shadow copy. The first address of each row is
that of engine 0 and the second that of engine 1.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x1000, 0x2000
     - TABLE_COMMIT
     - W
     - 0
     - at the next TU start, see `Contention and ordering`_
     - 0 write 1 to mark a commit pending
   * - 0x1000, 0x2000
     - TABLE_STATUS
     - R
     - 0
     - -
     - 1:0 active epoch, 8 commit pending
   * - 0x1100-0x1159, 0x2100-0x2159
     - LUMA_TABLE
     - RW
     - model default
     - at the next commit
     - 15:0 shadow luma entry n at offset 0x100 + n
   * - 0x1180-0x11D9, 0x2180-0x21D9
     - CHROMA_TABLE
     - RW
     - model default
     - at the next commit
     - 15:0 shadow chroma entry n at offset 0x180 + n

A rate table holds 90 entries in this order: sig[0..1], level[0..7],
escape[0..14], sign, csbf[0..1], cbf[0..1], last4[0..3], last8[0..7],
last16[0..15], last32[0..31]. A write to an entry is seen by no TU until a
commit. A pending commit takes effect at the next TU start with a
descriptor (specification, Table banks): the engine holds that TU's first
group, drains its pipeline, copies the shadow bank into the active bank and
steps the epoch. The epoch and the pending bit change together in the cycle
that the copy starts. After a core reset the engine loads the default tables
into its shadow bank, and entry accesses are held until that is done,
about 440 cycles.

Tile buffer registers
---------------------

The counters are 32 bits and saturate. The first address of each row is that
of tile buffer 0 and the second that of tile buffer 1.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x1800, 0x2800
     - STATUS
     - R
     - 0
     - -
     - 8:0 descriptor queue entries in use, 26:16 group slots in use
   * - 0x1801, 0x2801
     - ECC_CORRECTED
     - R, W
     - 0
     - at the acknowledge
     - words with a corrected single-bit error, a write clears it
   * - 0x1802, 0x2802
     - ECC_DETECTED
     - R, W
     - 0
     - at the acknowledge
     - words with an uncorrectable error, a write clears it
   * - 0x1803, 0x2803
     - ECC_INJECT
     - RW
     - 0
     - next word written to the bank
     - 6:0 first bit, 7 first enable, 14:8 second bit, 15 second enable,
       17:16 bank, 31 armed (cleared when the next word is written to the
       bank). Two enabled fields with the same bit flip it twice, so the
       word is written unchanged and nothing is counted.
   * - 0x1804, 0x2804
     - FRAMING
     - R, W
     - 0
     - at the acknowledge
     - words whose sot or eot disagrees with the count from the
       descriptor, a write clears it

Level buffer registers
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 15 38

   * - Address
     - Name
     - Access
     - Reset
     - Write takes effect
     - Bits
   * - 0x1C00, 0x2C00
     - ORDER
     - RW
     - 0
     - first TU that the packer takes after the write
     - 0 output order, 0 scan, 1 raster. The TU that the packer is sending
       keeps its order.
   * - 0x1C01, 0x2C01
     - STATUS
     - R
     - 0
     - -
     - 8:0 TUs resident, 26:16 group slots in use

Host command protocol
=====================

The command protocol over the USB FIFO is defined by the tables of the host
bridge reference (Host bridge and register path, Commands and Test tiles),
which are complete. Every word is 32 bits. A command is a header with the
opcode in bits 31:28, followed by its data words, and a response is a header
with the opcode in bits 31:28, a status in bits 27:24 and the command's
address or count in bits 15:0.

=======  ======  =====================================  ====================
Opcode   Name    Header and data                        Response
=======  ======  =====================================  ====================
0x0      NOP     none                                   none
0x1      WRITE   15:0 address, one data word            none
0x2      READ    15:0 address                           header, data
0x3      TILE    24 engine, 15:0 count, 2 x count       none, or a header
                 words, low half first                  with status 1
0x4      TRACE   15:0 count                             header, then count
                                                        words if status 0
0x5      ECHO    any                                    the header
other    -       none                                   0xF header, status 2,
                                                        opcode in 23:20,
                                                        19:16 zero, 15:0
                                                        from the header
=======  ======  =====================================  ====================

Commands are handled one at a time in arrival order, and the words of one
response are never interleaved with another. A NOP, and a TILE command with
a count of 0 for a selected engine, have no effect beyond the COMMANDS
count. A TRACE command is refused with status 1 and no words when the trace
is not present (a capture runs, nothing is frozen, a readback or seek is
pending, the SDRAM side is not ready) or the count is 0. After a USB reset
that cut a readback, a TRACE command can wait before it is answered (see
the usb row of `Resets of one domain`_). A TILE command is
refused with status 1 when the CONTROL select of its engine is clear as its
header is taken. Its 2 x count data words are then read and dropped, none
reaches the tile buffer or the INJECTED count, and the next command is
parsed in step.

Contention and ordering
=======================

The table gives every place where two requests can meet on one address or
resource, what is observed at the ports and registers, and the test that
shows it. Register accesses never meet one another, because the host bridge
is the only bus master and issues one access at a time in command order,
waiting for the acknowledge before it parses the next command.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Requests that meet
     - Outcome
     - Shown by
   * - A READ behind a WRITE to the same register
     - The READ returns the written value, including for CLOSE_IDLE and the
       receive CONTROL, whose writes are applied in their own clock before
       the acknowledge returns. A write to DOMAIN_RESET or to the trace
       CONTROL starts an action that ends later, so a READ behind it may
       still show the old STATUS bits 11:8 or trace STATUS bit 10.
     - top-level registers scenario, every access in command order and
       every writable register read back
   * - A global CONTROL write beside a DOMAIN_RESET write
     - The two are applied one after the other in command order. A write
       of DOMAIN_RESET bit 3 empties the host FIFOs when the USB reset
       arrives, so a command sent behind it can be lost, and the host must
       wait for the pulse to end (64 core cycles) before it sends the next
       command.
     - top-level registers and resets scenarios, which wait; no test sends a
       command right behind the pulse
   * - A receive CONTROL write while DOMAIN_RESET bit 0 holds the rx
       domain
     - The receive registers take the core reset only, so the write is
       served while rx_sclk runs. A clear clears the counters. A retrain
       adds nothing to the training that the release of the rx reset
       starts.
     - no test
   * - A receive register access while rx_sclk is stopped
     - A read returns 0 after 67 core cycles. A CONTROL write that times
       out this way stays pending in the handshake and is carried out when
       rx_sclk returns, unless a core reset comes first.
     - top-level registers scenario (LINK read with the clock stopped),
       receive link testbench, clock_stop case
   * - A transmit register access while the tx domain is in reset or has
       no clock
     - The access is acknowledged after 67 core cycles with 0xBAD0_ADD5, and
       a write is lost.
     - top-level registers scenario (CLOSE_IDLE read during a tx reset);
       no test writes
   * - A trace CONTROL start while DOMAIN_RESET bit 2 holds the sdram
       domain
     - The record FIFO is closed, so the start is dropped. STATUS bit 0
       stays 0 and bit 3 is not set, but the start still clears bit 4. The
       host starts again once STATUS bit 5 shows the SDRAM initialized.
     - no test
   * - A register read in the first core cycle after a core reset
     - Global, bridge, host, tile and level registers answer with their
       reset values in 3 cycles. An engine table entry access is held until
       the default tables are loaded (about 440 cycles) and then returns
       the default. Trace STATUS shows nothing captured or present until
       the FIFOs reopen, after which a frozen ring is present again.
       Receive registers read the cleared counters once the gearing has
       restarted.
     - register decoder testbench, engine testbench (resets runs), trace
       unit testbench (reset run), receive link testbench (core_reset case)
   * - A register read in the first core cycle after an rx reset
     - Served as before the reset, because the receive registers and
       counters take the core reset only. STATUS bit 1 reads 0 until the
       link realigns.
     - receive link testbench, rx_reset case; top-level resets scenario
   * - A register read in the first core cycle after a tx reset
     - A transmit register access waits until both sides of its handshake
       are open and is then served with the reset values. STATUS (0x0200)
       answers in 3 cycles.
     - no test reads in that cycle; the top-level registers scenario reads
       CLOSE_IDLE 2 us after the release
   * - A register read, a readback request and a record in the first core
       cycle after an sdram reset
     - The read is served at once with STATUS bit 4 set and bits 0 and 1
       clear. The readback request is refused (bit 3) and sends no word.
       A record offered in that cycle is counted in DROPPED, because the
       record FIFO reopens some cycles after the release.
     - trace unit testbench, reset run
   * - A command in the first cycles after a usb reset
     - The command is parsed and answered normally. After a reset that cut
       a readback it waits as described in `Resets of one domain`_.
     - host bridge testbench; top-level resets scenario (ID read) and
       trace_usb_reset scenario (trace STATUS read waiting as the reset
       ends)
   * - DOMAIN_RESET bits 11:8 beside the reset they show
     - A bit shows the reset two core cycles after it is asserted, and
       clears three cycles of the domain's own clock and two core cycles
       after its release. The domain stays in reset as long as bits 0 to 2
       are set, or for 64 core cycles for bit 3.
     - top-level registers scenario (sdram and tx held in reset)
   * - A read of a receive counter in the rx_sclk cycle in which it counts
     - The read takes a free cycle of the counter RAM and adds what waits
       for that counter, so it returns the count at one rx_sclk cycle
       between the request and the acknowledge, never a value torn between
       two counts. An event that the read does not include is counted by
       the next read.
     - receive link testbench, counters and waiting cases
   * - A read of a transmit counter in the tx_sclk cycle in which it counts
     - The read returns the value held in tx_sclk at the cycle in which the
       request is served, and the event of that cycle appears in the next
       read.
     - no test reads a transmit counter while it counts
   * - A read of a clk_core counter (tile buffer, host bridge, trace
       DROPPED) in the cycle in which it counts
     - The read returns the count before that cycle's event, which appears
       in the next read. The trace registers copied from the SDRAM side are
       one consistent set taken at one SDRAM cycle.
     - no test singles out that cycle
   * - A clear and a count in one cycle
     - The counter is left at 0 and the event of that cycle is not counted.
       This holds for the receive counters (CONTROL bit 0), the tile buffer
       counters and the trace DROPPED count.
     - receive link testbench, counters case (a clear in traffic); the
       same cycle is not singled out
   * - HIGH_WATER_CLR beside a rising inbound or outbound level
     - Both marks of the bridge take the level of the clear's cycle, so a
       level that rises in that cycle is kept and every higher level before
       it is forgotten. The other bridge's marks are unchanged.
     - speed bridge testbench (clear in traffic); top-level registers
       scenario (bridge 1 cleared, bridge 0 kept)
   * - A trace CONTROL bit 3 clear beside a new record FIFO level
     - HIGH_WATER reads 0 after the clear, and the level of the clear's own
       cycle is not recorded. It follows the level again from the next
       cycle.
     - top-level registers scenario clears at idle; no test clears in
       traffic
   * - A table entry write while a commit is pending, before the copy
       starts
     - The entry is part of that commit.
     - no test
   * - A table entry write or read while the engine copies a bank
     - The access is held, so its acknowledge is delayed by up to 190
       cycles, and a write then lands in the shadow bank for the next
       commit.
     - engine testbench, shadow writes once TABLE_STATUS shows the commit
       taken, checked per epoch
   * - A TABLE_COMMIT write while a commit is pending
     - The two are merged and the epoch steps once. A commit written in the
       cycle in which the copy starts stays pending and takes effect at the
       following TU start. TABLE_STATUS shows bit 8 set until the copy
       starts.
     - no test writes a second commit while one is pending
   * - A pending commit with no TU behind it, or followed by a lost report
     - The commit waits while no TU arrives, and a lost report never applies
       it.
     - top-level registers scenario (commit pending after 5 us); engine
       testbench (lost reports among commits)
   * - An ORDER write while the packer sends a TU
     - That TU keeps its order. The first TU that the packer takes after
       the write uses the new order, and its record's order bit shows it.
     - level buffer testbench, ORDER written at random times in traffic,
       every TU checked in one order allowed by the writes
   * - An ORDER write between TUs
     - The first TU that the packer takes after the write uses the new
       order, including TUs already committed and records already read
       ahead from the store.
     - level buffer testbench, as above
   * - TILE injection into one engine beside link traffic for it
     - While CONTROL bit e is set, tile buffer e takes its words from the
       host and speed bridge e sees no ready. Link traffic for candidate e
       backs up into the inbound FIFO (2,048 words) and the receive block
       store. Once the block store is full, further blocks of the candidate
       are dropped whole, counted in receive counter 8, and their TUs are
       reported lost at the next descriptor. When the bit is cleared the
       held words continue. A TILE command for an engine whose select is
       clear is refused with its words dropped, and one sent right behind
       the CONTROL write that sets the select is accepted.
     - host bridge testbench (refusal and acceptance); top-level inject
       scenario (16 TUs of candidate 0 held behind the select and delivered
       intact, 7 blocks of candidate 1 refused and their 19 TUs reported
       lost)
   * - CONTROL bit e changed in the middle of a TU
     - The select switches at once, so the tile buffer receives words of
       two TUs, counts the mismatch in FRAMING and frames the words by
       their count. The select must be changed only between TUs on both
       sources. It is judged only when a TILE header is taken, so only a
       CONTROL write, itself a command, or a core reset can change it while
       a TILE command runs.
     - no test
   * - Blocks of both candidates back to back on the receive link
     - Both are accepted, each against its own candidate's state and into
       its own block store, and neither changes the other's counters. The
       relative order of the two candidates' output words is free.
     - top-level clean and matched scenarios (random block lengths)
   * - Closed blocks of both candidates ready at the transmit link
     - The link alternates between them, starting with candidate 0 after a
       tx reset. When only one has a block ready, that one is sent.
     - transmit link testbench, saturated window
   * - Trace records of both engines in one core cycle
     - The record FIFO takes both, engine 0 first, so engine 0's record is at
       the lower ring address. When the FIFO is full, both are counted in
       DROPPED, DROP_FIRST takes engine 0's record and DROP_LAST engine 1's.
     - trace unit testbench, rate run (both engines at full rate in
       bursts, ring compared in FIFO order, drop count and first lost tag)
   * - A trace record while a capture starts or stops
     - The record is neither written nor counted.
     - no test singles it out
   * - A TRACE command while a capture runs
     - It is answered with status 1 and no words. The host bridge does not
       pass the request to the trace unit, so trace STATUS bit 3 stays
       clear.
     - top-level trace_wrap scenario
   * - A readback request, a READ_POSITION write or a start beside a
       running readback or capture
     - A readback request that reaches the trace unit during a capture, and
       a READ_POSITION write or a start while a readback runs, are refused
       and set STATUS bit 3. A readback request that follows a present seen
       in the cycle of a READ_POSITION write or a start is still taken. It
       reads from the new position, and the start takes effect after that
       readback.
     - trace unit testbench, wrap run
   * - A TRACE command answered with status 0 beside an sdram reset
     - The count words always follow, because the trace unit takes the
       request one core cycle after the header on the readiness that the
       header was answered from. Words that an SDRAM reset cuts, even
       before the first, are sent as 0xFFFF_FFFF and STATUS bit 7 is set.
     - trace unit testbench, reset run
   * - A stop while a capture runs
     - The capture ends after the record in hand, and a later TRACE command
       reads the frozen ring.
     - top-level trace, trace_wrap and trace_usb_reset scenarios
   * - A RING_WORDS write while a capture runs or a trace is held
     - Neither changes. The size takes effect at the next start.
     - trace unit testbench, wrap run (quarter ring)
   * - An SDRAM refresh beside a write burst or a read
     - A refresh falls due every 880 SDRAM cycles and goes first. A running
       write burst ends in the next cycle with BURST TERMINATE, followed by
       a precharge of all banks, the refresh, an activate of the same row
       and a WRITE at the next column. A read chunk of up to 32 words
       finishes first. No record is lost, because the record FIFO holds
       the records that arrive meanwhile.
     - trace unit testbench, rate run (157 refreshes in 1.11 ms of
       capture, 0 records dropped)

Resets of one domain
====================

The table gives what a reset of each clock domain alone does, as seen at
the ports and registers. Every reset is asserted asynchronously and released
in its own clock after three edges. A board reset (reset_n) resets all of
them, and the registers return to the reset values above.

=======  ==================================================================
Domain   Observed at the ports and registers
=======  ==================================================================
rx       The receive link drops the block in progress, retrains on the next
         bursts and realigns on a marker (up to 724 us with bursts only).
         Receive STATUS bit 1 (aligned) is 0 until the link realigns, LANE
         registers read 0 until the lanes are trained, and the receive
         counters and LINK keep their values. Blocks that the link had
         stored and the words in the inbound FIFOs are kept and reach the
         engines as rx_sclk runs, so their TUs leave whole. Behind them, the
         TU left open in each candidate is completed with zero coefficients
         and leaves with its record's dmg bit set. Expected sequence
         numbers and tags are kept. An upstream that kept sending while the
         link retrained shows a gap at its first header after the reset,
         which counter 4 (missing blocks) counts, and a lost report naming
         the TUs sent meanwhile leaves ahead of its first descriptor. An
         upstream that restarted sets rst, and its tags start again at 0
         with no lost report. While rx_sclk is stopped the
         kept words wait, and a TU that they would complete stays open in
         its engine until rx_sclk returns or a core reset. Register reads of
         the receive link keep working while rx_sclk runs.
tx       The transmit lanes carry TRAIN words and the forwarded clock keeps
         running. After the release the link sends 8192 TRAIN words and a
         marker, then blocks numbered from 0 with ``rst`` set in the first
         block of each candidate. CLOSE_IDLE returns to 128, the transmit
         counters to 0 and STATUS bit 2 to 0. Both outbound FIFOs are
         emptied, so the results that were in them or partly sent are lost
         to the downstream board. The core side drops the rest of a TU that
         it was writing and starts again at the next result record.
core     Engines, buffers, the register bus and every register in clk_core
         restart with their reset values, and the rate tables return to the
         defaults with epoch 0. The receive gearing is restarted, which
         resets the rx domain as well, clears the receive counters and makes
         the link retrain. The receive block stores and the inbound FIFOs
         are emptied. The outbound FIFOs are emptied, and the transmit
         side completes a result it was sending with zero level words in a
         block whose err bit is set. The
         host FIFOs are emptied. The trace unit sees the flush as a stop, so
         the ring up to the reset stays readable, and its counters restart
         at 0.
sdram    The SDRAM controller stops and the ring and its pointers are lost.
         No refresh reaches the SDRAM while the domain is held in reset, and
         the 200 us initialization runs again after the release. Trace
         STATUS bit 4 is set only when the reset stops a running capture. A
         frozen ring that the reset loses clears bits 1, 2 and 8. Records
         that arrive while the record FIFO is closed are counted in DROPPED.
         A readback in progress ends with the remaining words sent as
         0xFFFF_FFFF, and STATUS bit 7 is set.
usb      The USB side drops every word it holds and the host FIFOs are
         emptied, so a command being parsed and any response not yet sent
         are lost. A register access already on the bus is completed and
         its result discarded. COMMANDS, BAD_COMMANDS, INJECTED and
         HOST_STATUS bit 0 return to 0. Tile words of a TU cut by the reset
         are not completed, so the tile buffer must be fed the rest of the
         TU or reset with the core. A trace readback that the reset cuts is
         abandoned. The host bridge takes its remaining words from the trace
         unit at one per core cycle and drops them, which takes up to
         1.21 ms for a count of 65,535. Trace STATUS bit 6 stays set
         meanwhile, bit 7 is not set, and the frozen ring is kept. A TRACE
         command or a WRITE to 0x0400-0x04FF that arrives meanwhile waits,
         with every command behind it, and is carried out once the last
         word has been dropped. For 64 core cycles after that, a TRACE
         command waits for the trace to become present and is then
         answered with status 0. READ_POSITION has moved past the whole
         abandoned request, so the next TRACE command reads on from there,
         and a host that wants those words again writes READ_POSITION
         first.
=======  ==================================================================

No port accepts a transfer while the logic behind it is in reset. The
crossing FIFOs reopen only when both of their sides are out of reset, and
the first access in the cycle after a reset ends is served normally.

The clock monitor asserts the rx reset after 64 core cycles without an rx
clock edge and releases it when edges return, which is the rx row above.

Where the RTL differs from the specification
--------------------------------------------

The specification's table of resets of one domain differs from the RTL in
three points. A core reset resets the rx domain too (through the restart of
the receive gearing) and clears the receive counters, so the receive link
retrains rather than only resyncing at the next block. A tx reset clears the
transmit counters and CLOSE_IDLE. A core reset sends the remainder of a cut
result as zero words in a block with err set, so the downstream board drops
that block rather than only seeing a restart.
