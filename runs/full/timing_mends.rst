Place and route after the timing mends
######################################

The routed seeds of 95d3bfe (``runs/full/mended_image.rst``) each missed one
clock: clk_sdram on the trace ring's load decision, rx_sclk on an inbound
FIFO's synchronized read pointer placed far from its logic and on a
training nibble routed across the device, and clk_usb by 0.07 ns. This
record gives two images made to mend those paths and the place and route of
each on several seeds, with the flow of the commits named below. No ECO or
hand edit of a routed design was made, so no patch script exists.

Changes
=======

============  ======================================================================
Commit        Change
============  ======================================================================
dbbddae       USB control part: next values for both levels of TXE_N, which only
              selects one (proven equal to the previous control part with yosys
              ``equiv_induct``); trace ring's record follows the stage whenever it
              is not filled, so the load decision drives no enables; SDRAM pad
              registers reset from a flop of their own; an SDRAM data enable flop
              a pin
3d75888       rx reset keeps the expected sequence numbers and tags
69ffb5c       SDRAM data enables rise in the plan cycle of a write, a cycle before
              WRITE; the routed enable paths are summed and checked after routing
dbe2d75       an enable flop for each USB data pin
1e38f7d       floorplan: inbound read pointer synchronizers to the receive box,
              SDRAM enable flops beside the controller
============  ======================================================================

LUT cells are TRELLIS_COMB after packing, for the whole image.

============  ==========  ==========  =====
Commit        LUT cells   Flip-flops  EBR
============  ==========  ==========  =====
95d3bfe       66,635      67,962      176
69ffb5c       66,673      68,140      176
dbe2d75       66,704      68,171      176
============  ==========  ==========  =====

Both images stay within the specification's budget of 66,900 LUT cells.

Floorplan trials
================

Four sets of regions were placed before the one that the flow keeps. With
boxes of two and three rows against the pins for the usb_data[9] registers
and the SDRAM enable flops, and the receive box cut to rows 34 to 93 with a
box for each whole inbound FIFO, two seeds of dbbddae were still in
nextpnr's strict legalisation after 20 minutes and were stopped. Without the
boxes against the pins, six seeds of 69ffb5c were still in it after 16
minutes and were stopped. With the receive box back at the left edge and no
inbound boxes (d59acbf), every seed passed it within 20 minutes of the
start. With the regions of 1e38f7d, which add 208 flops to small or
existing boxes, five of eight seeds of dbe2d75 were stopped in it after 23
to 37 minutes. The trials changed several boxes at once, so which box holds
the legalizer was not isolated, and the time a seed spends there varies
widely between seeds of one netlist.

Image of 69ffb5c
================

Seeds 2 to 6 were placed and routed with the regions of d59acbf (static
placer, router1, no allow-fail option), and seeds 7 and 8 with the same
regions from a second checkout. Seeds 1, 4, 5, 7 and 8 were stopped while
routing, when the second image was started. Three seeds routed:

=========  ======  ======  ======  ======
Clock      Target  Seed 2  Seed 3  Seed 6
=========  ======  ======  ======  ======
clk_core   54      56.77   63.69   62.77
rx_sclk    120     109.54  123.67  115.26
tx_sclk    120     137.46  133.49  143.43
clk_sdram  125     118.12  140.86  133.74
clk_usb    100     102.34  103.89  102.03
routing s  \-      4,198   3,701   5,706
=========  ======  ======  ======  ======

Seed 3 meets every clock with no hold violation and its 1,693 crossing arcs
within their bounds (largest Gray pointer skew 3.65 ns). The enable path
check fails it: the left and right USB pad groups' enables are equal, and
synthesis had merged them into one flop (``host.usb.right.drive``), whose
enable path reached usb_data[3] in 7.94 ns against 6.5 ns (seven pins
over). Seeds 2 and 6 miss rx_sclk on an inbound FIFO's synchronized read
pointer, placed at (76,57) and (41,6) while its write-level logic sits at
the left edge (4.92 ns of one route on seed 2), and seed 2 misses clk_sdram
on the load net of the 32 SDRAM enable flops, 2.87 ns to the flop beside
sdram_dq[17]. The SDRAM enable paths are 3.97 to 4.87 ns at worst against
9.6 ns, and usb_data[9]'s routes 0.84 to 1.17 ns in and 1.11 to 1.35 ns
out, within 1.30 and 2.50 ns.

clk_usb's worst path on seed 6 (9.80 ns, 8.49 ns of it routing) starts at
``host.usb.right.load``, at (94,85), and ends in the control part at (8,5).
Synthesis merged the control part's and the three pad groups' arrival
registers of the feeder's load into that one flop, which the floorplan then
binds to the right pad group. The control part's own path from TXE_N no
longer limits the clock.

Seed 3 of 69ffb5c
=================

From the routed timing report (``scripts/pnr_summary.py`` on its
``report.json``):

.. code-block:: text

   clock            target  seed 3
                       MHz      MHz  slack   hold
   clk_core           54.0    63.69  +2.82    met
   rx_sclk           120.0   123.67  +0.25    met
   tx_sclk           120.0   133.49  +0.84    met
   clk_sdram         125.0   140.86  +0.90    met
   clk_usb           100.0   103.89  +0.37    met
   hold                    0 violations
   crossings               1693 arcs, 0 failed
   buses                   34, skew 3.65 ns
   pad routes              7 failed
   run                     exit 0

=========  ========================================================
Clock      Limiting path
=========  ========================================================
clk_core   level buffer 0's record into a bank's read address,
           4.12 ns logic, 11.58 ns routing
rx_sclk    a training nibble at (3,81) into a lane's slip result at
           (16,28), 1.86 ns logic, 6.23 ns routing
tx_sclk    the framer's ready and valid logic, 1.71 ns logic, 5.78
           ns routing
clk_sdram  the controller's plan into the SDRAM enable flops, 1.50
           ns logic, 5.60 ns routing
clk_usb    the merged load flop at (100,85) into the near pad group's
           fill count at (17,3), 0.88 ns logic, 8.75 ns routing
=========  ========================================================

The worst synchronizer arc is 4.71 ns (core to rx) against 8.33 ns.
``make bitstream SEED=3`` packed the routed configuration with ecppack
(1,874,834 bytes, compressed); it is not committed and was not loaded into
a device. ``runs/full/timing_placement.png`` shows this placement with the
regions of d59acbf outlined, coloured as in ``runs/full/mended_placement.png``.

Image of dbe2d75
================

Seeds 1 to 8 were placed with the regions of 1e38f7d. Seeds 1 to 4 and 7
were still in strict legalisation after 23 to 37 minutes and were stopped.
The placer's estimates (MHz) of the three that passed it:

=========  ======  ======  ======  ======
Clock      Target  Seed 5  Seed 6  Seed 8
=========  ======  ======  ======  ======
clk_core   54      55.61   51.38   51.59
rx_sclk    120     78.62   94.36   90.20
tx_sclk    120     80.36   132.54  99.59
clk_sdram  125     114.12  106.10  103.92
clk_usb    100     52.87   52.09   54.50
wire       \-      807,345 784,596 767,941
=========  ======  ======  ======  ======

clk_usb's estimate fell from 66 to 74 MHz on the seeds of 69ffb5c to 52 to
55 MHz; the path behind it was not read, because nextpnr prints critical
paths only after routing. Seed 8 finished routing after about 5,300 s of
router1, and nextpnr's log gives clk_core 62.24, rx_sclk 121.46, tx_sclk
125.93 and clk_sdram 152.35 MHz, met, and clk_usb 85.56 MHz against 100,
not met. Its clk_usb path runs from the control part's reset arrival flop
at (20,19) to the AND of reset and drive that loads the left pad group's
pin enables, at (96,88), and back to the left group's flops at (19,88),
11.02 ns of routing: the enable flops are kept apart, but synthesis merged
the groups' equal reset registers and the AND that feeds them. The
post-route script then stopped on a missing crossing list
(``make pnr-seed-N`` did not make it, which it now does), so nextpnr wrote
no report, routed netlist or configuration for seed 8, and its crossing,
hold and pad checks were not read. Seeds 5 and 6, still routing with about
90,000 arcs left, were stopped for the same reason. The image of dbe2d75
therefore has no signed-off seed, and its USB enable paths on the full bus
were not measured.
