External interface timing budgets
#################################

nextpnr times each clock inside the device and says nothing about the pads,
so every external interface of the image is budgeted here by hand. Each
budget takes the I/O standard and drive of ``constraints/rdoq_top.lpf``, the
clocking of the RTL and a set of device and board figures, and derives the
margin at the pins. A figure marked (assumed) has not been taken from a data
sheet and must be replaced by the measured or data sheet value before the
board is released.

==================  =========  =============================  ================
Interface           Rate       Pins and standard              Clocking
==================  =========  =============================  ================
LVDS receive        480 Mb/s   16 pairs and a clock pair,     forwarded clock,
                    DDR        bank 6, LVDS, 100 ohm on chip  ECLKSYNCB, no PLL
LVDS transmit       480 Mb/s   16 pairs and a clock pair,     transmit PLL,
                    DDR        banks 2 and 3, LVDS            ECLKSYNCB
SDR SDRAM           125 MHz    52 pins, banks 0 and 1,        SDRAM PLL, pin
                               LVCMOS33, 8 mA, fast slew      clock shifted
USB FIFO            100 MHz    42 pins, banks 0, 4 and 8,     usb_clk through
                               LVCMOS33, 8 mA, fast slew      the USB PLL
==================  =========  =============================  ================

LVDS receive
============

Each lane passes through its own DELAYF into an IDDRX2F clocked by the
240 MHz edge clock of the forwarded clock, and the training logic places
every lane's sampling point at the centre of its own eye. It finds an edge
of the TRAIN pattern and moves the lane 42 taps (HALF_BIT_TAPS) away from it,
which is half a bit at the assumed tap of 25 ps. The bit period is
1 / 480 MHz = 2083 ps.

Static skew
-----------

Training removes every skew that is constant while the link runs. The taps
take up the part within one bit, and the bit slip (0 to 3 bits) and the word
delay (up to 3 words) take up whole bits.

======================================  ===================
Source                                  Skew
======================================  ===================
cable, lane to lane                     4170 ps (2 bits)
transmitter channel to channel          200 ps (assumed)
board and package, lane to lane         100 ps (assumed)
total                                   4470 ps, 2.15 bits
======================================  ===================

The receiver accepts up to two bits plus one word (specification, Alignment
and training), 12,500 ps, so the static skew uses about a third of its
reach. The coarse search must find an edge within 127 taps, which needs one
bit plus the 12-tap edge region, so the real tap must be at least
2083 / 115 = 18.1 ps.

Eye after training
------------------

What training cannot remove closes the eye. Jitter and the sampling window
close it from both sides, and the error in the 42-tap move shifts the
sampling point to one side.

==================================================  =====================
Term                                                Closure (peak to peak)
==================================================  =====================
bit period                                          2083 ps
upstream transmitter data jitter                    200 ps (assumed)
forwarded clock jitter not shared with the data     100 ps (assumed)
cable intersymbol interference and crosstalk        150 ps (assumed)
IDDRX2F setup plus hold after training              200 ps (assumed)
tap quantization, half a tap either way             25 ps
edge estimate of the fine search, one tap           50 ps
drift of tap and clock delay since training         150 ps (assumed)
eye left                                            1208 ps, 604 ps each side
==================================================  =====================

The sampling point sits 42 taps from the edge, 1050 ps at 25 ps per tap,
against the 1042 ps of half a bit. With the tap anywhere from 20 to
30 ps (assumed) the move is 840 to 1260 ps, so the sampling point is up to
218 ps off centre, and the margin on the near side is 604 - 218 = 386 ps.

The IDDRX2F window above assumes that the per-lane training removes the
clock-to-data skew that the family data sheet includes in its generic DDR
receive figures. If instead the generic centred-receive window is taken at
the example value of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note (0.32 ns setup and 0.32 ns hold at 400 MHz, 640 ps in all,
assumed here), the eye loses another 220 ps on each side and the near-side
margin becomes 166 ps.

Training is repeated only on a misaligned marker, after 30,000 words without
a good marker, or on request, so the drift term covers the whole time
between trainings. The tap delay, the DELAYF insertion delay and the
transmitter's jitter must be measured on the board. HALF_BIT_TAPS must then
be set to half a bit in measured taps.

LVDS transmit
=============

Every lane and the forwarded clock leave through an ODDRX2F driven by one
ECLKSYNCB from the 240 MHz transmit PLL output and by tx_sclk from CLKDIVF.
The clock lane sends 1, 0, 1, 0 in each word clock and passes through a
DELAYF set to 42 taps, so its edges fall in the middle of the bits. The data
lanes have no DELAYF.

Lane skew
---------

=================================================  =====================
Source                                             Skew, either way
=================================================  =====================
ODDRX2F output skew, lanes and clock of one bank   160 ps (assumed)
edge clock between banks 2 and 3                   150 ps (assumed)
package and board to the connector                 50 ps (assumed)
total at the connector                             360 ps
=================================================  =====================

The 160 ps is the example aligned-transmit figure of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note at 400 MHz, and it is marked assumed
because the family data sheet figure at 240 MHz has not been checked. The
RTL drives both banks from a single ECLKSYNCB, while the pin plan gives each
bank its own edge clock, so the bank-to-bank term depends on how the placed
design reaches the second bank and must be read from the routed design.

Forwarded clock phase
---------------------

The clock lane is delayed by 42 taps plus the fixed insertion delay of the
DELAYF at tap 0 (t_d0, not known). With the tap at 20 to 30 ps (assumed)
the clock edge follows the data transition at the connector by 840 to
1260 ps plus t_d0, against the 1042 ps of half a bit. Together with the lane
skew of 360 ps either way and a transmit PLL jitter of 100 ps (assumed), a
receiver that samples every lane on the forwarded clock without per-lane
training has a common window of 2083 - 720 - 100 - 420 = 843 ps, placed by
t_d0.

Downstream board
----------------

The downstream board must train each lane as this device does. It must take
a lane-to-lane skew of 720 ps from the device plus its own cable skew of up
to two bits, an unknown but constant clock-to-data phase, and 100 ps of
transmit jitter (assumed). The framing, preamble and burst cadence are those
of the specification (Link, Transmitter). A receiver without training is not
supported until t_d0 and the tap are measured and the 42-tap setting is
trimmed to them.

SDR SDRAM
=========

Every SDRAM output (address, bank, RAS_N, CAS_N, WE_N, DQM and DQ) leaves an
output register in its own I/O cell, clocked on the rising edge of clk_sdram
(125 MHz, 8 ns). The DQ output enables are the one exception. They come
from release flops in the fabric straight to the T inputs of the pins, as
explained under Pad registers below. The pin clock sdram_clk is CLKOS of the SDRAM PLL
through an ODDRX1F and lags clk_sdram by the phase p. The RTL sets CPHASE 7
and FPHASE 0 with CLKOS_DIV 5 on a 625 MHz VCO, which is 3 x 1.6 = 4.8 ns
(216 degrees). Read data is captured by the input register of each DQ I/O
cell on the falling edge of clk_sdram, 4.5 cycles (36 ns) after the edge
that launches READ, and moved to a fabric flop on the rising edge half a
cycle later. The part is a 512 Mb x32 SDR SDRAM of speed grade -7 at CAS
latency 3.

===================================================  ===========  ===========
Figure                                               Min          Max
===================================================  ===========  ===========
I/O cell output register to pin, LVCMOS33 8 mA       3.5 ns       5.0 ns
fast (t_out)                                         (assumed)    (assumed)
CLKOS to sdram_clk pin through ODDRX1F (t_ck)        3.5 ns       5.0 ns
                                                     (assumed)    (assumed)
board flight of sdram_clk                            0.5 ns       0.5 ns
                                                     (assumed)    (assumed)
board flight of every other signal                   0.3 ns       0.7 ns
                                                     (assumed)    (assumed)
SDRAM input setup tIS and hold tIH                   1.5 ns       0.8 ns
                                                     (assumed)    (assumed)
SDRAM access time from clock tAC, CAS latency 3                   5.4 ns
                                                                  (assumed)
SDRAM output hold tOH                                2.5 ns
                                                     (assumed)
pin to I/O cell input register, setup and hold       1.0 ns       2.0 ns
included (t_in)                                      (assumed)    (assumed)
===================================================  ===========  ===========

The SDRAM figures are typical of a -7 part and must be checked against the
data sheet of the device that is fitted. Because every register sits next to
its pad, t_out and t_in hold no fabric routing and are I/O cell figures,
which must be checked against the ECP5 and ECP5-5G Family Data Sheet. With
fabric flops the routed delays of the place and route rehearsal (0.94 to
4.51 ns from the DQ pads, 1.57 to 6.41 ns to them) fell outside both ranges.

Writes and commands
-------------------

A command or write word launched at time 0 reaches the SDRAM between
t_out,min + 0.3 and t_out,max + 0.7 ns and is sampled at p + t_ck + 0.5.

* Setup: p + 3.5 + 0.5 >= 5.0 + 0.7 + 1.5, so p >= 3.2 ns.
* Hold: the next word, launched at 8 ns, arrives no earlier than
  8 + 3.5 + 0.3 = 11.8 ns and must follow the sampling edge by tIH, so
  p + 5.0 + 0.5 + 0.8 <= 11.8 and p <= 5.5 ns.

Reads
-----

With READ launched at 0, the SDRAM registers it at S = p + t_ck + 0.5. The
first word is driven from S + 16 + tAC until S + 24 + tOH and returns to the
FPGA pin over 0.3 to 0.7 ns.

* Setup: p + 5.0 + 0.5 + 16 + 5.4 + 0.7 + 2.0 <= 36, so p <= 6.4 ns.
* Hold: p + 3.5 + 0.5 + 24 + 2.5 + 0.3 + 1.0 >= 36, so p >= 4.2 ns.

Margins
-------

The phase must lie between 4.2 and 5.5 ns.

=============================  ===============  ============  ============
Path                           Requirement      p = 4.0 ns    p = 4.8 ns
                                                              (RTL)
=============================  ===============  ============  ============
command and write setup        p >= 3.2 ns      0.8 ns        1.6 ns
command and write hold         p <= 5.5 ns      1.5 ns        0.7 ns
read setup                     p <= 6.4 ns      2.4 ns        1.6 ns
read hold                      p >= 4.2 ns      -0.2 ns       0.6 ns
=============================  ===============  ============  ============

At a phase of 4.0 ns read hold fails by 0.2 ns under these assumptions.
The 4.8 ns that the RTL sets (CPHASE 7, FPHASE 0) leaves at least 0.6 ns on
every path. The phase is a parameter of ``rdoq_clocks``
(SDRAM_COARSE_PHASE, SDRAM_FINE_PHASE), so it can be moved once the board
is measured.

A refresh every 880 cycles (7.04 us) meets the 7.8 us per row that 8,192
rows in 64 ms allow (assumed for the part), and 125 MHz is within the
143 MHz of a -7 part at CAS latency 3.

USB FIFO
========

The FT601 drives and samples its 245 synchronous FIFO bus on the rising edge
of its 100 MHz clock (10 ns), which it drives on usb_clk. usb_clk enters on
the ULC PLL input, and the USB PLL, with feedback from CLKOP through the
clock network, aligns clk_usb at the registers with the clock at the pin.
Every input (data, RXF_N, TXE_N) is sampled by the input register of its
own I/O cell, and every output (data, WR_N, RD_N, OE_N) leaves the output
register of its own I/O cell. usb_data[9] is the one exception, with fabric
registers, and has its own budget below. The byte enables drive a constant high, so
they need no output register. The data and byte enable output enables are
the exception, described under Pad registers below. The bridge drives the
bus only while it writes and leaves one idle cycle between the two
directions. Times are counted from the FT601 clock edge.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
FT601 clock to output, data and flags      1.0 to 7.0 ns (assumed)
FT601 input setup and hold                 1.0 ns and 0.0 ns (assumed)
board delay, clock and each signal         0.5 ns (assumed)
clk_usb at the registers with the USB      -0.5 to +0.5 ns (assumed)
PLL, against usb_clk at the pin
clock pin to registers without a PLL       3.0 to 5.0 ns (assumed)
pin to I/O cell input register (t_in)      0.5 to 1.0 ns (assumed)
input register setup and hold              0.2 ns and 0.1 ns (assumed)
I/O cell output register to pin,           2.5 to 5.0 ns (assumed)
LVCMOS33 8 mA fast (t_out)
=========================================  ==================================

The FT601 figures must be checked against the FT600Q-FT601Q IC Datasheet
(245 synchronous FIFO interface timing), t_in and t_out against the ECP5 and
ECP5-5G Family Data Sheet, and the PLL alignment against the board.

With the USB PLL the clock reaches the registers between 0 and 1.0 ns.

* Input setup: data launched at 0 reaches the register by 0.5 + 7.0 + t_in
  and is sampled at 10 + 0.0 at the earliest, so the margin is
  10 - 7.5 - t_in - 0.2 = 2.3 - t_in.
* Input hold: the next word reaches the register at 10 + 0.5 + 1.0 + t_in
  at the earliest, after the sampling edge at 11.0 and the hold of 0.1, so
  the margin is 0.4 + t_in.
* Output setup: a word launched at 1.0 at the latest reaches the FT601 by
  1.0 + t_out + 0.5, so the margin is 10 - 1.0 - 1.5 - t_out = 7.5 - t_out.
* Output hold: a word launched at 0 at the earliest reaches the FT601 no
  sooner than t_out + 0.5, so the margin is 0.5 + t_out.

Without a PLL the clock reaches the registers 3.5 to 5.5 ns after the FT601
edge, and the same sums give the right-hand column.

====================  ======================  ======================
Path                  With the USB PLL (RTL)  Without a PLL
====================  ======================  ======================
input setup           2.3 - t_in, 1.3 ns      5.8 - t_in, 4.8 ns
input hold            0.4 + t_in, 0.9 ns      t_in - 4.1, -3.6 ns
output setup          7.5 - t_out, 2.5 ns     3.0 - t_out, -2.0 ns
output hold           0.5 + t_out, 3.0 ns     4.0 + t_out, 6.5 ns
====================  ======================  ======================

The figures after the comma take the worst end of each assumed range. The
smallest margin with the PLL is input hold, 0.9 ns. Without a PLL output setup
and input hold fail, which is why the RTL takes usb_clk through the fourth
PLL.

usb_data[9]
-----------

usb_data[9] is on AD3, the WRITEN pin of bank 8. The I/O logic of that pin
is in a tile of type SPICB0, for which the Trellis database holds no I/O
logic configuration, and ecppack stops on any register that nextpnr packs
there. The input and output registers of usb_data[9] are therefore fabric
flops (FABRIC_BITS of the bottom-left pad group in ``rdoq_usb_fifo``),
held by a floorplan region of their own (usb_ad3, x 14 to 22, y 86 to 93)
beside the pin at x 18. Each direction gains a fabric route between the pin
and its register.

=============================================  =========================
Figure                                         Value
=============================================  =========================
route, pin to fabric input register (r_in)     1.1 to 1.6 ns (assumed)
route, fabric output register to pin (r_out)   1.5 to 2.5 ns (assumed)
=============================================  =========================

The lower ends are the routes of the probe design of ``tests/pins``, placed
and routed with nothing else in the device (1.10 ns from AD3 to the input
register, 1.06 ns from the output register to AD3 in the current probe). The upper ends
allow for the full image, in which the place and route rehearsal below
routed at least 1.52 ns from a data pad to a fabric register. The routed
image of 95d3bfe (seed 4, ``runs/full/mended_image.rst``) has 1.21 ns from
AD3 to the input register and 1.02 ns from the output register to AD3,
inside the limits below. The sums above hold with
t_in + r_in in place of t_in and t_out + r_out in place of t_out, and with
the setup and hold of the I/O cell register for the fabric flop.

====================  ==============================
Path                  usb_data[9], with the USB PLL
====================  ==============================
input setup           2.3 - t_in - r_in, -0.3 ns
input hold            0.4 + t_in + r_in, 2.0 ns
output setup          7.5 - t_out - r_out, 0.0 ns
output hold           0.5 + t_out + r_out, 4.5 ns
====================  ==============================

At the worst end of the assumed ranges the budget of usb_data[9] does not
close. Input setup needs r_in under 1.3 ns and output setup r_out under
2.5 ns when t_in and t_out are at their worst, which is why the flops are
held beside the pin. Every full place and route writes the routed delays
between AD3 and its two registers to ``pad_routes.txt`` and fails its
summary when either is over its limit.

In the place and route rehearsal (commit bb5cbf9, seed 2) the bus
registers were fabric flops, with 1.52 to 5.37 ns from a data pad to its
register, 5.87 and 6.17 ns from RXF_N and TXE_N, and up to 9.31 ns from a
register to a data pad. Taking those routed delays alone as t_in and t_out,
input setup failed by up to 3.9 ns (TXE_N) and output setup by up to
1.8 ns. These delays no longer apply, because no bus register other than
those of usb_data[9] is placed in the fabric.

Pad registers
=============

Each USB and SDRAM bus register named above, except those of usb_data[9],
is a flop with the ``syn_useioff`` attribute, which nextpnr packs into the
I/O logic of its pin (SIOLOGIC on the top and bottom edges, mode IREG_OREG). A data pin carries its input and output registers in one
IOLOGIC, and the SDRAM DQ input register is clocked through the inverting
clock mux of its I/O cell for the falling-edge capture. For nextpnr to pack
a register, its output must drive nothing but its pad, or its input must be
the only load of its pad, and it must have no clock enable. The RTL
therefore keeps a fabric copy of WR_N, RD_N and OE_N for its own state, and
the data output registers load in every cycle. A word loaded while no strobe
follows is never sampled by the FT601 or the SDRAM.

Packing the full image (``flow/full/synth.tcl``, then ``nextpnr-ecp5
--pack-only`` with ``constraints/rdoq_top.lpf``, on the working tree at
commit 6bf324c with usb_data[9] in FABRIC_BITS) gives this I/O logic:

==================================  =====  ======================================
Pins                                Cells  Registers
==================================  =====  ======================================
usb_data except bit 9               31     input and output
usb_rxf_n, usb_txe_n                2      input
usb_wr_n, usb_rd_n, usb_oe_n        3      output
sdram_dq                            32     input (inverted clock) and output
sdram_a, sdram_ba, RAS_N, CAS_N,    19     output
WE_N, DQM
sdram_clk                           1      ODDRX1F
==================================  =====  ======================================

No flop with the attribute was left in the fabric and no I/O logic was
placed on AD3. Packing the image of commit 5b01ec2 gives the same 121 I/O
logic cells.

The output enables of the bidirectional pins stay in the fabric, as
release flops, whose output is high when the pin is released. A tristate
buffer inferred from the RTL reaches nextpnr 0.11.1 as an enable, which it
turns into the pin's T input through an inverting LUT that it adds. The
FPGA view of ``rdoq_tristate_pads`` therefore instantiates each pin's I/O
cell (TRELLIS_IO, bidirectional) and drives its T input from a release flop
of its own, set by the reset, with nothing between, so T cannot glitch.
An ODDRX1F cannot drive T, since nextpnr accepts its output only on the
pin's data input, and the tristate register of the DDR I/O cells
(TSHX2DQA) exists only in the DQS mode, so the release flops stay in the
fabric. Every USB data pin, every USB byte enable and every SDRAM data pin
has a release flop of its own (``rdoq_flop_bank``, whose FPGA view keeps
the copies apart in synthesis). After synthesis,
``scripts/check_pad_groups.py`` stops the build when a pin's T input comes
from anything but a flop of its own or a tristate buffer is left to
nextpnr; the netlist of 1549960, where all 68 were inferred, fails it. The
USB flops sit in their pin's pad
group region. The 32 SDRAM flops sit in the trace region with the
controller, and all of them clear in the plan cycle of a write, one
cycle before the edge that sends WRITE with the first data word. The SDRAM pad registers take their reset from a flop
of their own, which reaches their I/O cells without a LUT.

The enable path is the release flop's clock-to-out and the route to T.
``flow/full/pad_routes.py`` sums it after routing from the routed net delay
and the clock-to-out of nextpnr's path reports (0.46 ns), and fails a T
input that no flop drives directly. The I/O cell
then turns its driver on or off within t_out, taken whole (5.0 ns), so the
limits below are the protocol's times less 5.0 ns. The protocol covers the
rest:

* USB turn-on: the enable rises one edge before the first WR_N and data
  leave their registers, and the FT601 samples the first word one cycle
  after that, so the path, launched up to 1.0 ns late, may take
  20 - 1.0 - 1.0 - 0.5 = 17.5 ns. OE_N rises at least one cycle before the
  enable, at the FT601 by 1.0 + 5.0 + 0.5 = 6.5 ns, so the FT601 must
  release the bus within 10.5 - 6.5 = 4.0 ns plus the shortest path.
* USB turn-off: the enable falls at the edge that ends a write, and OE_N
  falls no sooner than the next edge, so the FT601 sees OE_N low no sooner
  than 10 + 2.5 + 0.5 = 13.0 ns after it. The pins must be released by then,
  so the path and t_out must stay under 13.0 - 1.0 - 0.5 = 11.5 ns plus the
  FT601's output turn-on time. The limit is 6.5 ns.
* SDRAM turn-on: the first data word must be on the pins by
  p + 3.5 + 0.5 - 1.5 - 0.7 = 6.6 ns after the edge that sends WRITE
  (p = 4.8 ns). The enable rises at the edge before, so the path and t_out
  have 8 + 6.6 = 14.6 ns and the limit is 9.6 ns. The bus is free then,
  because the controller leaves READ_DRAIN only after the last read word is
  in its fabric register and plans a write no sooner than the cycle after,
  so the enable reaches the pins at least two cycles after the edge that
  captured the last word, and the SDRAM releases the bus within tAC of the
  edge after its last word. The SDRAM model of the trace testbench flags a
  bit that it drives while the pin does not follow it.
* SDRAM turn-off: the enable falls with the terminate after the last write
  beat, and a READ reaches the pins at least two edges later, so the SDRAM
  drives the bus no sooner than four cycles after the enable falls.

On seed 2 of 5b01ec2 (``runs/full/signoff_image.rst``), with each release
flop on its pin's T input, the enable paths are at most 3.76 ns on the USB
data pins (usb_data[30]) and 1.61 ns on the byte enables against 6.5 ns,
and at most 3.39 ns on the SDRAM data pins (sdram_dq[9]) against 9.6 ns.
On seeds 4 and 5 of 1549960, where nextpnr's inverter LUT stood between
flop and T, the USB data paths took up to 6.03 and 5.11 ns and the SDRAM
paths up to 3.49 and 3.37 ns; on seed 3 of 69ffb5c, where synthesis had
merged the equal enables of the left and right USB pad groups into one
flop, the paths of usb_data[0] to usb_data[6] took 6.65 to 7.94 ns, so USB
turn-off failed there by up to 1.44 ns under these assumptions.

The USB data, byte enables and strobes have pull-ups in the LPF, so an idle
or unpowered FIFO reads as inactive.
