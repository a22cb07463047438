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
forwarded clock. The clock pair toggles continuously, with a rising edge at
the centre of each bit of every lane at the transmitter.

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
10:8      -      zero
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

Registers are 32 bits wide at word addresses on the register bus. Each unit
owns one range.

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
0x2000-0x2FFF  engine 1, tile buffer 1, level buffer 1, as for 0
=============  ==========================================================

Engine registers
----------------

===========  =====================  =======  ==================================
Offset       Name                   Access   Meaning
===========  =====================  =======  ==================================
0x000        TABLE_COMMIT           W        write 1 to commit the shadow bank
0x000        TABLE_STATUS           R        bits 1:0 active epoch, bit 8
                                             commit pending
0x100-0x159  LUMA_TABLE             RW       shadow luma rate table
0x180-0x1D9  CHROMA_TABLE           RW       shadow chroma rate table
===========  =====================  =======  ==================================

A rate table holds 90 entries in this order: sig[0..1], level[0..7],
escape[0..14], sign, csbf[0..1], cbf[0..1], last4[0..3], last8[0..7],
last16[0..15], last32[0..31]. Each entry is bits 15:0 of its register.
