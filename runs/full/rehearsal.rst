Place and route rehearsal
#########################

This run is not the product image. The two RDOQ engines were replaced by
stand-ins, because the real engines do not fit the device yet, and the
figures below say nothing about the engines' own timing. The rehearsal
placed and routed everything else of the image (links, bridges, tile and
level buffers, trace, host, clocks and pins) with the full-image flow, so
that the flow, the floorplan, the clock network and the report scripts are
tried before the real engines arrive.

Stand-in engine
===============

The stand-in has the ports and parameters of ``rdoq_engine``. It registers
its inputs, forms three products per lane with ``rdoq_lane_product`` (48
MULT18X18D per engine, as in the real lane), sums and compares the sixteen
lane costs in a four-level registered tree, and drives every output from a
register. A macro adds stages of 256-bit adder and logic filler, used only
for the capacity runs. The stand-in stayed in the build folder, out of the
tree, and the netlists were synthesized from a clean export of commit bb5cbf9 with
``flow/full/synth.tcl`` and the stand-in in place of
``rtl/engine/rdoq_engine.sv`` (the Makefile's stand-in mechanism, run by
hand into a separate build folder).

=============================  ======  =======  ===========  ==========
Netlist                        Filler  LUT4     CCU2C        TRELLIS_FF
=============================  ======  =======  ===========  ==========
rehearsal                      0       30,934   3,406        24,318
capacity, engines 15,821 LUTs  25      43,756   9,806        37,118
capacity, engines 19,917 LUTs  33      47,848   11,854       41,214
=============================  ======  =======  ===========  ==========

Every netlist has 289 TRELLIS_DPR16X4, 119 DP16KD, 96 MULT18X18D and 4
EHXPLLL. In the rehearsal netlist the two stand-ins are 6,049 LUTs and the
rest of the image 33,431 LUTs (LUT4 once, CCU2C twice, DPR16X4 six times).
After packing, the rest of the image is 34,911 TRELLIS_COMB and 17,518
TRELLIS_FF.

Place and route was run as ``flow/full/pnr.sh`` with ``FULL`` pointing at
the rehearsal build folder, ``LPF=constraints/rdoq_top.lpf`` and
``TIMING_ALLOW_FAIL=1``, so that the reports are written while timing
fails. The allow-fail option is used for this rehearsal only.

Faults found and fixes
======================

**Report of the floorplan.** The floorplan script printed its region table
to standard output, which nextpnr does not log, and it did not compare a
region's cells with its bels. It now counts the LUTs, flip-flops, block
RAMs and multipliers that each region needs and holds, prints the table
into ``floorplan.txt`` beside the log, and stops the run before placement
when a region or the device cannot hold its cells. A region shrunk to
rows 47 to 57 for lane 1 stops the run two minutes in with
``lane1 needs 34 DP16KD and holds 0; lane1 needs 48 MULT18X18D and holds 0``.

**Lane regions too small for the real engines.** The lanes were rows 14 to
47 and 48 to 75, which hold 29,016 and 24,336 LUTs. A lane with an engine
of 20,000 to 28,000 LUTs, its tile buffer (4,200) and level buffer (3,200)
needs 27,400 to 35,400. The lanes now span the full width of the logic and
split the device at row 46 (table below).

**PLL sites.** The packer places each PLL nearest the pin that drives it,
in netlist order, so the oscillator's dedicated input on W2 went to the
SDRAM PLL and the core PLL landed in the upper right corner. The sites are
now set by ``flow/full/plls.py`` before packing. Setting them later, in the
floorplan script, was tried first and is wrong: the packer places each
clock buffer (DCCA) beside its PLL, and a PLL moved afterwards reached its
buffer over general routing (35 wires for ``clk_core``, 41 for
``clk_sdram``, across the device). With the sites set before packing,
every PLL output enters its buffer on a dedicated path.

=====  =========  =======================  ====================
PLL    Site       Input                    Output to the tree
=====  =========  =======================  ====================
core   LL (X2)    W2, dedicated            LDCC6, dedicated
usb    UL (X1)    A2, dedicated            TDCC2, dedicated
tx     LR (X124)  oscillator over fabric   ECLKSYNC0 of bank 3
sdram  UR (X125)  oscillator over fabric   TDCC0 and TDCC5
=====  =========  =======================  ====================

**Python interface.** The cell map and bel iterators of nextpnr 0.11.1
have no ``__iter__``. A plain ``for`` loop over ``ctx.getBels()`` works,
but a comprehension over it fails with ``'nextpnrpy_ecp5.BelIterator'
object is not iterable``, and the cell map must be walked with ``next``.
Both scripts do so.

**Summary script.** ``scripts/pnr_summary.py`` compared each clock with
the constraint found in the report, so a missing clock or a lowered
``FREQUENCY`` passed, and it read no hold result. It now holds the five
targets itself, fails on a missing or extra clock, on a constraint below
its target, on a log whose routing did not finish and on any hold
violation in the log, and with ``--paths`` lists the critical path of
every clock pair. Each of these cases was seen to fail on an edited copy
of a report or log.

**Placement picture.** runs/full/rehearsal_placement.png is the placement
of seed 1, made by ``scripts/placement_png.py``. It shows the rehearsal
netlist with its stand-in engines, not the product image.
``scripts/placement_png.py`` needs the placed
netlist, which the flow did not write. ``pnr.sh`` now writes
``rdoq_top_routed.json`` (147 MB) and a report with
``--detailed-timing-report`` (17 MB), and the picture can outline the
floorplan regions.

**Stand-in.** The first stand-in summed its sixteen lane costs in one
cycle. With it the post-placement estimate of ``clk_core`` was 19.96 MHz,
and router1 still had 184 arcs left after 47 minutes of routing, at 774 s
per 1,000 iterations, when the run was stopped. The group stage of the
stand-in was then pipelined.

=================================  ==========================  ==========================
Item                               As found                    After the fixes
=================================  ==========================  ==========================
PLL sites                          core UR, SDRAM LL           core LL on W2, SDRAM UR
LUTs in lane 0 and lane 1          29,016 and 24,336           40,344 and 43,296
Region capacity                    not checked                 checked, run stops
Region table                       standard output only        ``floorplan.txt``
Routed netlist for the picture     not written                 ``rdoq_top_routed.json``
Summary failures                   achieved below constraint   targets, missing clocks,
                                                               hold, unfinished log
Seed 1 routing                     stopped after 47 min        603 s (router1)
=================================  ==========================  ==========================

The last row compares the first stand-in with the pipelined one.

The HeAP placer was tried on seed 1 with the same regions: 146 s of
placement and 782 s of refinement gave a post-placement estimate of
38.02 MHz for ``clk_core`` (41.61 MHz with the static placer), and router1
still had 405 arcs left after 44 minutes. The flow keeps the static placer.

Clocks, I/O cells and pins
==========================

Packing and routing reported no error for the pins, the I/O cells or the
clock network. The sixteen receive lanes pack DELAYF and IDDRX2F into the
IOLOGIC of bank 6, and the forwarded clock on H2 reaches ``ECLKSYNC0_BK6``
through PCLKT6_0 on a dedicated path. The transmit lanes pack ODDRX2F into
the IOLOGIC of banks 2 and 3, and the forwarded clock packs ODDRX2F with
its DELAYF (output delay enabled) on H24. The single transmit ECLKSYNCB is
placed in bank 3 (``ECLKSYNC0_BK3``), fed by the LR PLL on a dedicated
path, and reaches the bank 2 edge clock through the neighbour edge clock
wire (``JNEIGHBORECLK0``), so one edge clock serves both banks. Both
CLKDIVF outputs enter their clock buffers on dedicated paths. The SDRAM
pin clock leaves through an ODDRX1F in the top I/O (SIOLOGIC).

Timing
======

Seeds 1 and 3 were routed with router1. Router1 on seed 2 still had 284
arcs left after 16 minutes of routing and was stopped, and the same
placement was then routed with router2 (433 s). Seeds 1 and 2 ran side by
side, and seed 3 ran with the final scripts. A whole run takes about 19
minutes on this machine.

================  ==========  ========  ========  ========  ===============
Clock             Target MHz  Seed 1    Seed 2    Seed 3    Seed 1, router2
================  ==========  ========  ========  ========  ===============
clk_core          54          56.07     50.80     53.77     48.77
rx_sclk           120         112.93    96.14     109.45    94.61
tx_sclk           120         111.47    97.24     118.04    86.69
clk_sdram         125         130.82    110.62    129.65    120.18
clk_usb           100         109.48    101.28    114.36    96.23
================  ==========  ========  ========  ========  ===============

Seed 2 is routed with router2 only. The last column routes seed 1 again
with router2 (745 s), after the floorplan script had changed, with a
post-placement estimate of 40.18 MHz for ``clk_core`` against 41.61 MHz
before. Router2 always finished but lost 8% to 22% of Fmax against
router1, and router1 stalled in three of its six runs here (the first
stand-in, seed 2 and the HeAP run). The flow keeps router1.

``clk_sdram_shift`` has no interior paths. The edge clocks (240 MHz) only
drive I/O cells, and nextpnr does not time the gearing.

The worst paths of seed 1 lie outside the stand-ins:

.. code-block:: text

   clk_core   17.84 ns (3.37 logic, 14.46 routing)
              trace.capture.present -> host.core (y 79) -> readback_start -> trace.records wfull
   rx_sclk     8.86 ns (2.54 logic, 6.32 routing)
              rx release queue -> g_lane[1].bridge inbound write -> wfull
   tx_sclk     8.97 ns (2.33 logic, 6.64 routing)
              g_lane[0].bridge outbound handshake -> tx framer accept -> next_header
   clk_usb     9.13 ns (3.68 logic, 5.46 routing)
              host.commands gray pointer -> almost full -> usb_oe_n register
   clk_sdram   7.64 ns (2.70 logic, 4.94 routing)
              trace.words gray pointer -> write -> trace.ring readback_ready

The core path crosses the device twice in one cycle, from the trace near
the top to the host near the bottom and back (3.37 ns and 3.84 ns of
routing). The receive and transmit paths run from a link through a
bridge's FIFO flags in one cycle.

Hold
====

nextpnr 0.11.1 has no hold option. After routing it computes min-delay
(hold) slack and prints ``N Hold/min time violations`` only when N is not
zero, as an error unless timing may fail. It takes the clock nets as ideal
(global and edge clock wires are given zero delay), so clock skew, the I/O
cells and the crossings are not in it. No run printed such a line.

External interfaces
===================

The detailed report of seed 2 gives these routed delays between pads and
fabric registers:

==========================  ========  ================
Path                        Signals   Delay ns
==========================  ========  ================
usb_data pad to register    32        1.52 to 5.37
usb_rxf_n, usb_txe_n        2         5.87, 6.17
register to usb_data        32        2.58 to 9.31
register to usb_be          4         7.39 to 7.81
usb_wr_n, usb_rd_n, oe_n    3         7.74, 7.35, 7.58
sdram_dq pad to register    32        0.94 to 4.51
register to sdram_a, ba     15        2.35 to 3.41
register to sdram_dq        32        1.57 to 6.41
==========================  ========  ================

The USB FIFO budget allows 2.1 ns from pad to input register and assumes
3.0 to 6.0 ns from register to pad. The USB pins sit in three places
(clock, strobes, flags, byte enables and data 24 to 31 along the top left,
data 0 to 9 in the bottom left corner, data 10 to 23 in the bottom right
corner), and all bus registers are fabric flip-flops, so no placement of
the host logic meets the budget.
``usb_wr_n``, ``usb_rd_n`` and ``usb_oe_n`` are driven from LUTs. The SDRAM
data is captured on the falling edge of ``clk_sdram`` (4 ns after the
rising edge) and arrives up to 4.51 ns after its pad.

In seed 1 the USB PLL takes its feedback from CLKOP over 0.79 ns of
general routing beside the PLL, not from the clock tree, so it does not
remove the insertion delay of the global network that the USB budget
relies on. nextpnr gives that network zero delay, and the insertion delay
is not known from this flow. The oscillator reaches the transmit and SDRAM
PLLs over general routing (about 60 wires), not over the primary clock
network.

Floorplan and capacity
======================

The regions now in ``flow/full/floorplan.py``, with the cells of the
rehearsal and the bels of each region (x 0 is the left edge, y 0 the top):

========  =======  =====  ===============  ============  ==========
Region    x        y      LUTs             EBR           MULT18X18D
========  =======  =====  ===============  ============  ==========
receive   2-22     2-93   7,331 / 14,280   4 / 36        0 / 27
transmit  104-124  2-93   2,013 / 14,280   4 / 32        0 / 24
trace     23-103   2-25   2,762 / 14,256   9 / 35        0 / 35
lane0     2-124    2-46   10,433 / 40,344  34 / 104      48 / 104
lane1     2-124    47-93  10,517 / 43,296  34 / 104      48 / 52
host      23-103   76-93  1,005 / 11,016   2 / 35        0 / 0
========  =======  =====  ===============  ============  ==========

Lane 0 holds multiplier rows 10 and 34 and block RAM rows 22 and 46, lane
1 multiplier row 58 and block RAM rows 70 and 82. A lane with a real
engine of 28,000 LUTs needs 35,400 LUTs, 48 multipliers and the 34 block
RAMs of its buffers plus the engine's own, which each lane holds with room
for 16 more block RAMs per engine. In seed 1 engine 0 took 34 multipliers
in row 10 and 14 in row 34, and engine 1 took 48 of the 52 in row 58. The
placement picture (build folder, not kept) shows receive logic at the left
edge, transmit logic at the right, engine 0 above engine 1, each with its
buffers, the trace at the top and the host at the bottom. Of 37,000
region-constrained logic cells, two LUTs of the register write decode
(one in the host, one in the trace unit) were placed outside their regions
in seed 1, and the same host LUT in seed 3. The cause was not traced.
The edge clock cells of the links, which packing puts on the I/O ring,
were also constrained to the link regions, without effect. The script now
leaves cells that packing has placed out of the regions.

The limit is the device, not the regions. The rest of the image packs to
34,911 TRELLIS_COMB, which leaves 48,729 of the 83,640 for both engines.
Two engines of 28,000 LUTs do not fit at all, and two of 20,000 would
fill the device to 90% by this sum. The stand-ins of 19,917 LUTs packed
to 94%, 4,249 TRELLIS_COMB more than this sum. Small test designs packed
alone show where it goes: every carry chain packs to 4 TRELLIS_COMB more
than its CCU2C cells (one registered 8, 16, 24 or 32-bit adder packs to 6
more than its LUTs, two of them to 10 more, 2 of it for the constant
drivers), and the stand-ins' filler is made of 256-bit adders. The capacity runs used the same flow:

=========================  ============  ==========================================
Engines (stand-in LUTs)    TRELLIS_COMB  Result
=========================  ============  ==========================================
2 x 19,917                 78,994 (94%)  ``Unable to find legal placement for all
                                         cells``, after 12 minutes
2 x 15,821                 69,782 (83%)  placed legally, clk_core estimate 37.90
                                         MHz and clk_sdram 79.01 MHz after
                                         placement; routing unfinished, 145,633
                                         arcs left after 24 minutes
=========================  ============  ==========================================

Unchecked
=========

* The real engines, their timing and their fit.
* Seed 4, a run without ``--timing-allow-fail``, and the routing of the
  83% capacity run.
* Hold with clock skew, the routed skew of the gray pointers, and the
  timing of the receive and transmit gearing at 240 MHz.
* The bitstream (``ecppack``) of the rehearsal.
* The clock tree insertion delay behind the USB and SDRAM budgets.
