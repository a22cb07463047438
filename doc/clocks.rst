Clock and reset plan
####################

The image has five clock domains (core, rx, tx, sdram and usb). Four PLLs
derive the core, transmit, SDRAM and USB clocks. The receive clock comes
from the forwarded clock pin without a PLL, because a PLL could not relock
within the 1 ms that the link has to realign after the upstream board
restarts. Both links divide their 240 MHz edge clock by two for their
120 MHz word clock.

Clocks
======

Every clock with a register path has its own ``FREQUENCY`` line in
``constraints/rdoq_top.lpf``. nextpnr also derives the PLL outputs from the
input constraints, and the two must agree.

===============  =========  =====================================  ============================  ================================================
Clock            Frequency  Source                                 LPF constraint                Units clocked
===============  =========  =====================================  ============================  ================================================
osc_25m          25 MHz     oscillator on W2 (LLC PLL input)        ``FREQUENCY PORT`` 25 MHz    core, transmit and SDRAM PLLs
clk_core         54 MHz     core PLL, CLKOS                        ``FREQUENCY NET`` 54 MHz      engines, tile and level buffers, core sides of
                                                                                                 the speed bridges, register decoder and global
                                                                                                 registers, host command parser, trace record
                                                                                                 side, receive clock monitor and gearing start,
                                                                                                 transmit gearing start, core sides of the link
                                                                                                 register handshakes
rx_clk           240 MHz    forwarded clock pair H2/H1 (PCLKT6_0)  ``FREQUENCY PORT`` 240 MHz    ECLKSYNCB of the receive link only
rx_eclk          240 MHz    rx_clk through ECLKSYNCB               none                          IDDRX2F of the 16 receive lanes, CLKDIVF
rx_sclk          120 MHz    rx_eclk through CLKDIVF (DIV 2.0)      ``FREQUENCY NET`` 120 MHz     receive training, block check, block store and
                                                                                                 release, receive counters, rx sides of the
                                                                                                 inbound FIFOs, IDDRX2F word side
clk_tx_pll       240 MHz    transmit PLL, CLKOP                    ``FREQUENCY NET`` 240 MHz     ECLKSYNCB of the transmit link only
tx_eclk          240 MHz    clk_tx_pll through ECLKSYNCB           none                          ODDRX2F of the 16 lanes and the forwarded clock,
                                                                                                 CLKDIVF
tx_sclk          120 MHz    tx_eclk through CLKDIVF (DIV 2.0)      ``FREQUENCY NET`` 120 MHz     transmit framer and merge, transmit registers,
                                                                                                 tx sides of the outbound FIFOs, ODDRX2F word
                                                                                                 side
clk_sdram        125 MHz    SDRAM PLL, CLKOP                       ``FREQUENCY NET`` 125 MHz     SDRAM controller, trace ring, SDRAM sides of the
                                                                                                 record and readback FIFOs, SDRAM pad registers
clk_sdram_shift  125 MHz    SDRAM PLL, CLKOS, 4.8 ns late          ``FREQUENCY NET`` 125 MHz     ODDRX1F of sdram_clk only
usb_clk          100 MHz    FT601 clock on A2 (ULC PLL input)      ``FREQUENCY PORT`` 100 MHz    USB PLL only
clk_usb          100 MHz    USB PLL, CLKOP                         ``FREQUENCY NET`` 100 MHz     USB FIFO pads, control, hops and pad groups, usb
                                                                                                 sides of the host FIFOs
===============  =========  =====================================  ============================  ================================================

The edge clocks rx_eclk and tx_eclk have no constraint of their own, because
they drive only edge clock dividers and I/O cells, which the I/O budgets
cover. The clocks that drive only PLL, edge clock and I/O cells (osc_25m,
rx_clk, clk_tx_pll, clk_sdram_shift and usb_clk) have no register path in
nextpnr.

Each ECLKSYNCB and CLKDIVF pair is started by a sequence in clk_core: the
divider is held in reset, the edge clock is stopped, the divider is
released and the edge clock is started again, so every IDDRX2F or ODDRX2F
of a link sees the same word clock phase. The transmit sequence runs once
the transmit PLL has locked. The receive sequence runs after every core
reset and after every loss of the receive clock (see `Resets`_).

PLL settings
============

Every PLL uses feedback from CLKOP, so f(CLKOP) = f(in) / CLKI_DIV x
CLKFB_DIV and the VCO runs at f(CLKOP) x CLKOP_DIV. The ECP5 family data
sheet allows a phase detector input (PFD) of 3.125 to 400 MHz and a VCO of
400 to 800 MHz. The settings are parameters of ``rdoq_clocks``.

=====  =====  ========  =======  =========  =========  =========  ======  ==========================
PLL    Input  CLKI_DIV  PFD      CLKFB_DIV  CLKOP      CLKOP_DIV  VCO     CLKOS
=====  =====  ========  =======  =========  =========  =========  ======  ==========================
core   25     5         5 MHz    27         135 MHz    4          540     DIV 10, CPHASE 9, 54 MHz
tx     25     5         5 MHz    48         240 MHz    3          720     unused
sdram  25     1         25 MHz   5          125 MHz    5          625     DIV 5, CPHASE 7, FPHASE 0
usb    100    1         100 MHz  1          100 MHz    6          600     unused
=====  =====  ========  =======  =========  =========  =========  ======  ==========================

The core clock cannot be taken from CLKOP directly, because 54 MHz from
25 MHz needs a ratio of 54/25 and the smallest legal PFD is 3.125 MHz.
With a PFD of 5 MHz, 135 MHz on CLKOP keeps the VCO at 540 MHz, which
divides to exactly 54 MHz on CLKOS. CLKOP then only closes the loop.

The SDRAM pin clock is CLKOS of the SDRAM PLL. Its phase is set in steps
of one VCO period (CPHASE, 1.6 ns) and one eighth of it (FPHASE, 0.2 ns),
counted from CPHASE = CLKOS_DIV - 1 for zero phase. CPHASE 7 and FPHASE 0
give a lag of 3 x 1.6 = 4.8 ns (216 degrees), near the middle of the 4.0 to
5.5 ns range that the SDRAM interface budget of the trace unit allows. The
clock leaves through an ODDRX1F (D0 = 1, D1 = 0), so it has the same output
path as the SDRAM command and data pins. The phase can be moved once the
board is measured.

The oscillator reaches the core PLL through its dedicated input and the
transmit and SDRAM PLLs over general routing. The USB clock pin is the ULC
PLL input, so the USB PLL is placed at the upper-left corner. The full
place and route pins all four PLLs before packing (``flow/full/plls.py``),
so that the packer places each clock buffer beside its PLL.

Resets
======

Each domain has one active-low reset, asserted asynchronously and released
by a three-stage ``reset_sync`` in its own clock (``rdoq_reset_block``).
The board reset (reset_n) asserts all of them. The DOMAIN_RESET register
bits are in the global registers of the interface description. What a reset
of one domain alone does at the ports and registers is given in the
interface description (Resets of one domain), and the rules behind it in the
specification (Resets of one domain).

======  =========  ===========================================================  ==========================================
Domain  Released   Asserted by                                                  Also reset or restarted
======  =========  ===========================================================  ==========================================
core    clk_core   reset_n, core PLL not locked                                 the receive gearing start sequence, and so
                                                                                the rx domain, through the clock monitor
rx      rx_sclk    reset_n, DOMAIN_RESET bit 0 while set, ``rx_clock_lost``     the receive link's framing side, but not its
                   from the clock monitor                                       stores, counters or the inbound FIFOs
tx      tx_sclk    reset_n, transmit PLL not locked, DOMAIN_RESET bit 1 while   a loss of lock also restarts the transmit
                   set                                                          gearing start sequence
sdram   clk_sdram  reset_n, SDRAM PLL not locked, DOMAIN_RESET bit 2 while set  the 200 us SDRAM initialization
usb     clk_usb    reset_n, USB PLL not locked, DOMAIN_RESET bit 3 as a pulse   a USB clock stop drops the PLL lock and so
                   of 64 core cycles                                            resets the domain
======  =========  ===========================================================  ==========================================

The rx domain has no PLL. Its reset comes instead from the receive clock
monitor in clk_core, which watches bit 3 of a four-bit divider of rx_sclk
that no reset touches. It raises ``rx_clock_lost`` after 64 core cycles
without a toggle, and after a core reset until the gearing has restarted.
When toggles return it runs the gearing start sequence (24 core cycles) and
clears ``rx_clock_lost`` at the first toggle after it, and the rx reset is
released three rx_sclk edges later. Inside the receive link,
``rx_clock_lost`` also resets the framing side directly through its own
two-stage synchronizer, and rx_rst_n reaches it through two flops on
rx_sclk. The link's stores, release sides, counters and register handshake
take the core reset, synchronized into rx_sclk, and so does the rx side of
each inbound FIFO (``rx_store_rst_n``), so that an rx reset keeps the
stored blocks, the expected sequence numbers and tags, the FIFO words and
the counts.

The USB reset bit is a pulse, because the host reaches the register through
the domain that it resets. Bits 11:8 of DOMAIN_RESET and STATUS show the
rx, tx, sdram and usb domains in reset, seen in clk_core through a two-flop
synchronizer.

The host bridge's two crossing FIFOs are the speed bridge's cdc_fifo with
one lane a side and one block RAM each, so they share its flush handshake.
A reset of either domain of any crossing FIFO empties both sides, and
neither side accepts a word until both domains are out of reset.

Clock crossings of the top level
================================

================================  ================  ==============  ===============================
Signal                            From              To              Method
================================  ================  ==============  ===============================
PLL lock flags                    PLL (async)       clk_core        two-flop ``cdc_sync``
domain reset states               each domain       clk_core        two-flop ``cdc_sync``
reset requests, rx_clock_lost     clk_core          each domain     asynchronous assertion, ``reset_sync``
host commands (32 bits)           clk_usb           clk_core        cdc_fifo, gray pointers, 512 words
host responses (32 bits)          clk_core          clk_usb         cdc_fifo, gray pointers, 512 words
USB order error flag              clk_usb           clk_core        two-flop ``cdc_sync_reset``
================================  ================  ==============  ===============================

Each gray pointer is 10 bits wide and changes one bit per write or read.
Its bits take the bounds of the speed bridge's gray pointers: each routed
delay at most one period of the destination clock (10 ns into clk_usb,
18.5 ns into clk_core), and the arrival skew between the bits less than
one period of the source clock. The crossings inside the bridges, links and
trace unit are listed with those units.

Routed crossing check
=====================

``make crossings`` writes every crossing arc of the synthesized image to
``crossings.txt``, and ``make pnr`` runs ``flow/full/crossing_routes.py``
after routing, which gives the routed net delay of each arc into
``crossing_routes.txt`` beside the report. Every synchronizer and handshake
arc must arrive within one period of its destination clock. The first stage
register of every synchronizer with more than one bit is a bus, either a gray
pointer or the two-bit request and acknowledge of a flush handshake, and the
arrival skew of its bits (latest minus earliest) must be less than one period
of the source clock. Each bus has its own row.
The delay is that of the routed net from the source's output to the first
destination pin, without the clock to output. FIFO memory reads, pad
inputs and asynchronous reset assertions are listed without a bound, as
their own methods cover them. An arc whose sink cannot be found counts as
a failure, and ``scripts/pnr_summary.py`` fails a run whose report is
missing or holds a failure. ``make -C tests/crossings check`` runs the
script on a two-clock test design and sees a listing with a missing sink
fail, and on a 4-bit gray pointer, which must pass and must fail once its
source period is set to half its measured skew.

``scripts/pnr_summary.py`` gives one table for every seed that it is given:
per clock the achieved frequency, the target, the setup slack and the hold
result. nextpnr 0.11.1 prints its count of hold violations only when it is
not zero, so the script reads the whole timing report after routing and
fails a log whose critical path, Fmax or histogram section is missing, whose
hold count does not match the violations listed, or whose error tally counts
an error that the script has not read. A run with ``--timing-allow-fail`` or
``--lpf-allow-unconstrained``, or one stopped at its time limit, also fails.
The clocks that drive only PLL, edge clock and I/O cells (osc_25m, rx_clk,
clk_tx_pll, clk_sdram_shift, usb_clk) have no register path in nextpnr and
are listed as such. ``make -C tests/pins check`` runs the script on the
routed pin probe and on edited copies of its log and report.

The same post-route step (``flow/full/post_route.py``) runs
``flow/full/pad_routes.py``, which writes to ``pad_routes.txt`` the routed
delay from usb_data[9]'s pin to its fabric input flop and from its fabric
output flop to the pin, against the limits of the USB FIFO budget (1.3 and
2.5 ns). A missing flop or a route over its limit fails the run summary.
``make -C tests/pins check`` runs the script on the pin probe, where it
must pass with those limits and fail with limits of 0.05 ns.

USB FIFO timing budget
======================

The FT601 drives and samples its FIFO bus on the rising edge of its 100 MHz
clock. Figures marked (a) are assumed until they are checked against the
FT600Q-FT601Q data sheet (245 synchronous FIFO timing), the board layout and
the routed delays.

=======================================  ===============  ====
Figure                                   Value            Note
=======================================  ===============  ====
clock period                             10.0 ns
FT601 clock to output (data, flags)      1.0 to 7.0 ns    (a)
FT601 input setup / hold                 1.0 / 0.0 ns     (a)
board delay, clock and each signal       0.5 ns           (a)
ECP5 clock pin to register, no PLL       3.0 to 5.0 ns    (a)
clock at register with the USB PLL       -0.5 to +0.5 ns  (a)
pad to input register                    t_in             (a)
output register to pad                   3.0 to 6.0 ns    (a)
register setup / hold                    0.2 / 0.1 ns     (a)
=======================================  ===============  ====

Times are counted from the FT601 clock edge, so the clock reaches the
registers at 0.5 ns plus their insertion delay.

==========================  ==========================  =====================
Path                        Without PLL                 With the USB PLL
==========================  ==========================  =====================
input setup                 +5.8 - t_in                 +2.3 - t_in
input hold                  -4.1 + t_in                 +0.4 + t_in
output setup at the FT601   -3.0 ns                     +1.5 ns
output hold at the FT601    +7.0 ns                     +3.5 ns
==========================  ==========================  =====================

Without a PLL the output setup fails by 3.0 ns and the input hold fails
unless the inputs are delayed by more than 4.1 ns, so the USB clock goes
through the fourth PLL, which removes the insertion delay. With the PLL the
input setup needs t_in of at most 2.1 ns to keep 0.2 ns of margin. The FIFO
bus registers sit in the I/O cells, except those of usb_data[9], whose
budget is given in the external interface budgets.
