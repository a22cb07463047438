Pin and bank plan
#################

The image runs on an LFE5U-85F-7BG554 (package CABGA554). The two LVDS links
own the left and right sides at 2.5 V, and the 3.3 V SDRAM and USB FIFO
bridge share the top and bottom. Every figure on this page comes from the
Trellis device database for this package (``iodb.json``), and
``scripts/check_pins.py`` checks the constraints against it on every CI run.

Banks
=====

=====  ======  =====  ======  ====  ===========================================
Bank   Side    VCCIO  Bonded  Used  Use
=====  ======  =====  ======  ====  ===========================================
6      left    2.5 V  48      35    receive link (17 pairs), oscillator
7      left    2.5 V  32      13    reset, LEDs, test header
2      right   2.5 V  32      16    transmit lanes 0 to 7
3      right   2.5 V  48      18    transmit clock, lanes 8 to 15
0      top     3.3 V  32      32    18 USB signals, 14 SDRAM signals
1      top     3.3 V  40      38    38 SDRAM signals
4      bottom  3.3 V  14      14    14 USB data bits
8      bottom  3.3 V  13      13    10 USB data bits, 3 SPI flash pins
=====  ======  =====  ======  ====  ===========================================

The package bonds 259 user pins, and the plan uses 176 of them, counting
both pins of each LVDS pair. The bank sizes above are those of the
database, and they agree with the architecture plan.

Left side
=========

The receive link takes 16 data pairs and the forwarded clock pair in bank 6.
The clock enters on H2/H1, the PCLKT6_0 pair, a dedicated clock input of
the bank. Differential inputs are built on the true pin of an A/B or a C/D
pair, so the lanes use both kinds. Every receive pair has the on-chip
100 ohm differential termination (``DIFFRESISTOR=100``).

The database places the lower-left PLL input (LLC_GPLL0T_IN) on W2 in
bank 6, not in bank 7, so the 25 MHz oscillator is in bank 6. It
drives the core PLL directly and the other PLLs over the primary clock
network. Reset, the four LEDs and the eight test header pins are in bank 7.
The upper-left PLL input pair (C2/C1) is left free.

Right side
==========

True LVDS output buffers exist only on the A pin of the A/B pairs of the
left and right banks. The database bonds 8 such pairs in bank 2 and 12 in
bank 3, 20 in all, and the transmit link uses 17. Lanes 0 to 7 take every
A/B pair of bank 2. The forwarded clock takes H24/J24, the first A/B pair of
bank 3, and lanes 8 to 15 follow it, so the clock sits between the two
halves of the bus. Each bank has its own edge clock from the transmit PLL.
The transmit pairs are terminated with 100 ohm at the receiving board.

3.3 V pins
==========

The top banks bond 72 pins and the bottom banks 27, of which bank 8 keeps 3
for the SPI configuration flash (CSN on AB2, MOSI on AE2, MISO on AD2). That
leaves 72 + 27 - 3 = 96 pins at 3.3 V.

The SDRAM has 57 signals: clock, 13 address, 2 bank, RAS_N, CAS_N, WE_N,
CS_N, CKE, 4 DQM and 32 data. CS_N is tied low and CKE high on the board,
and one DQM pin drives all four byte masks because the controller moves
whole 32-bit words. That leaves 52 pins. The USB FIFO needs 42: clock, 32
data, 4 byte enables, TXE_N, RXF_N, WR_N, RD_N and OE_N. The bottom banks
carry 24 of them (usb_data bits 0 to 23) and the top carries 18 (the clock,
usb_data bits 24 to 31, the byte enables and the five strobes and flags).
The total is 52 + 42 = 94 of 96, and the two free pins are A24/A25 in
bank 1, the upper-right PLL input pair.

The USB clock is on A2, the ULC_GPLL1T_IN input of the upper-left PLL,
rather than on a top PCLK pin. The FIFO budget in the clock and reset plan
needs that PLL to remove the clock insertion delay, and none of the eight
top PCLK pins is a PLL input.

usb_data[9] is on AD3, the WRITEN pin of bank 8. The I/O logic of that pin
is in a tile of type SPICB0, and the Trellis database holds no I/O logic
configuration for that tile type, so a register that nextpnr packs there
stops ecppack. The input and output registers of usb_data[9] are fabric
flops for that reason. Every other pin of the plan has I/O logic that the
database can configure. The budget of usb_data[9] with its fabric routes is
in External interface timing budgets (USB FIFO, usb_data[9]).

The dual-purpose pins of bank 8 other than the three flash pins become user
pins after configuration. During configuration every user pin is tristated
with its weak pull-up, so the USB strobes stay inactive (high) until the
bitstream takes over.

Standards, termination and drive
================================

The pin table at the end of this page gives every pin of the plan with its
bank, standard, termination, drive, pull and slew, generated from the LPF.
The groups below summarize it.

=================  ========  ===========  ==============  =======  ====
Group              Standard  Termination  Drive           Pull     Slew
=================  ========  ===========  ==============  =======  ====
receive link       LVDS      100 ohm      -               none     -
transmit link      LVDS      at receiver  LVDS            none     -
oscillator         LVCMOS25  none         -               none     -
reset              LVCMOS25  none         -               up       -
LEDs, test         LVCMOS25  none         device default  down     -
SDRAM outputs      LVCMOS33  none         8 mA            down     fast
SDRAM data         LVCMOS33  none         8 mA            none     fast
USB clock          LVCMOS33  none         -               none     -
USB data, enables  LVCMOS33  none         8 mA            up       fast
USB flags          LVCMOS33  none         -               up       -
USB strobes        LVCMOS33  none         8 mA            up       fast
=================  ========  ===========  ==============  =======  ====

The ECP5 has no on-chip termination for LVCMOS, so series resistors on the
board are assumed for the SDRAM and USB lines. nextpnr accepts ``DRIVE``
only on 3.3 V pins, so the 2.5 V LED and test outputs keep the device
default drive. A pin without a ``PULLMODE`` in the LPF keeps the device
default, a pull-down. The USB data, byte enables and strobes are pulled up
so that an absent or unpowered FIFO chip reads as idle.

Checks
======

``scripts/check_pins.py`` reads the LPF, the top-level ports (from the RTL or
from the synthesized JSON netlist) and the device database. It fails on any
of the following:

* a port bit without a pin or an ``IO_TYPE``, or a constraint on a name that
  is not a port,
* a pin that is not bonded, is used twice (the complement pin of an LVDS pair
  counts as used), or belongs to the SPI flash,
* a pin in a bank outside the plan for its port, or a bank whose declared
  VCCIO differs from the plan for its side,
* an ``IO_TYPE`` other than the one planned for the port or one that does not
  match its bank's VCCIO,
* a differential output that is not on the A pin of a left or right A/B
  pair, or a differential input that is not on the true pin of a left or
  right pair, or an LVDS input without the 100 ohm termination,
* ``DRIVE`` on a differential, input or 2.5 V pin, or a 3.3 V output without
  it,
* an oscillator that is not on the LLC PLL input, a receive clock that is not
  on a bank 6 PCLK pin or a USB clock that is not on a top PLL input,
* a clock port without its ``FREQUENCY``,
* any statement of the LPF that it cannot parse.

The checker also finds the I/O logic of every constrained pin in the Trellis
tile grid (``tilegrid.json``) and looks for its words in the bit database of
that tile type (``bits.db``). Pins whose I/O logic has no words are printed
as a warning table with the tile and its types. Given the synthesized
netlist, it fails such a pin (rule iologic) when a flop with
``syn_useioff``, or an I/O logic cell such as DELAYF or ODDRX1F, connects to
it directly or through its tristate buffer. Given the RTL, it cannot tell
which registers go to the I/O logic, so the table is only listed. For the
committed plan the table holds usb_data[9] alone. ecppack, run on the routed
image by ``make bitstream``, remains the final check of the configuration.

The bank supplies are written in the LPF as ``BANK n VCCIO v V`` lines, which
nextpnr skips. ``tests/pins`` runs the checker on the committed LPF, which
must pass, on a bad LPF with nine planted faults, and on one mutation of the
committed LPF for each rule, each of which must fail under its own rule. It
also places and routes a probe (``tests/cases/pins/usb_pads_probe.sv``)
that puts two bits of ``rdoq_usb_pads`` on AD3 and on AB3, an ordinary
bottom pin. The results must be these:

==========================  ===================  ==============  ===============
Case                        I/O logic on AD3     ecppack         Checker
==========================  ===================  ==============  ===============
registers in the I/O cell   input and output     stops           fails (iologic)
AD3 bit in FABRIC_BITS      none                 packs           lists AD3
==========================  ===================  ==============  ===============

In both cases the AB3 registers must be in its I/O logic. In the fabric
case the pad route script of the full image must also find both of AD3's
flops within the budget's route limits, and must fail when given limits of
0.05 ns.

.. include:: pin_table.rst
