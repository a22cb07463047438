Product image, first place and route
####################################

This is the first place and route of the product image, with both engines at
full width and every unit and pin of the top level. The netlist is that of
commit 55da490, synthesized with ``make synth`` and placed with ``make pnr
SEED=1 TIMING_ALLOW_FAIL=1`` (static placer, the floorplan regions of
``flow/full/floorplan.py``). Its routing with router1 is described under
Routing. The allow-fail option is given to this first run only, as the flow
allows, so that the reports are written while timing fails. No later run
may use it.

Fit
===

The image had packed to 81,169 LUT cells (97%) at bbd456f, and a rehearsal
with stand-in engines had failed legal placement at 94%. Three changes
brought it to 86%:

=========  ======================================================  ============  ==========
Commit     Change                                                  LUT cells     Flip-flops
=========  ======================================================  ============  ==========
bbd456f    start                                                   81,169 (97%)  67,780
b2192b4    carry chains without nextpnr's end cells                78,010 (93%)  67,780
886af8d    engine: queue head, write zeroing, fused selects        75,979 (90%)  67,238
55da490    lane selects, links, trace handshake, buffers           72,729 (86%)  67,466
=========  ======================================================  ============  ==========

LUT cells are TRELLIS_COMB and flip-flops TRELLIS_FF from ``make pack``.
The largest step was the carry chains. nextpnr puts a carry cell of its own
before every chain whose first carry in is connected and after every chain
whose last carry out is connected, four LUT cells a chain, and the image had
1,689 chains. The carry map and the opened chain ends are described in the
buffers document (Carry chains) and in ``runs/engine-area.md``.

The unit report of 55da490 (LUT4 once, CCU2C twice, DPR16X4 six times):

.. code-block:: text

   Unit                             Count  LUT plan  LUT    EBR plan  EBR  MULT plan  MULT
   RDOQ engine                      2      30000     48834  8         66   96         96
   Coefficient tile buffer          2      3000      6316   34        34   0          0
   Level buffer and packer          2      2400      4138   34        34   0          0
   Speed bridge                     2      2400      2790   32        32   0          0
   LVDS receive link                1      2500      4467   4         4    0          0
   LVDS transmit link               1      2000      1955   4         4    0          0
   Trace and SDRAM controller       1      3500      2802   8         8    0          0
   Host bridge and register bus     1      2500      1097   4         2    0          0
   Top level, clocks and registers  1      0         915    0         0    0          0
   Total                                   48300     73314  128       184  96         96

Placement
=========

The floorplan script's region table for the run:

.. code-block:: text

   floorplan: region          x      y          TRELLIS_COMB            TRELLIS_FF
   floorplan: receive     2-22   2-93       4467 /    14280       3705 /    14280
   floorplan: transmit  104-124  2-93       1955 /    14280       1608 /    14280
   floorplan: trace      23-103  2-25       2714 /    14256       1844 /    14256
   floorplan: lane0       2-124  2-46      29467 /    40344      28175 /    40344
   floorplan: lane1       2-124 47-93      29463 /    43296      28175 /    43296
   floorplan: host       23-103 76-93       1096 /    11016       1021 /    11016
   floorplan: device                        72729 /    83640      67466 /    83640

The regions overlap, so lane 0 also holds the trace unit and the top halves
of the links: about 35,300 LUT cells on 40,344 sites, 88%. The static
placer legalized all 86,358 cells and refined them for 1,608 s. Its
post-placement estimates were 50.72 MHz for clk_core against 54, 79.13 for
rx_sclk and 84.63 for tx_sclk against 120, 89.25 for clk_sdram against 125
and 44.69 for clk_usb against 100.

An earlier netlist (b2192b4, 93%) was placed the same way and also without
the floorplan regions. Both legalized, which showed that the image could
be placed before the last reductions. Their routing was stopped by hand
while still running, with 149,858 and 216,059 of 329,434 arcs left.

Routing
=======

The first run, ``make pnr SEED=1 TIMING_ALLOW_FAIL=1``, routed 250,000 of
its arcs in 15 minutes and then slowed as more arcs were ripped up in the
congested regions. It had 5,040 arcs left after 9,713 s of routing when the
stop of the session that started it ended it. Its placement had been saved
by a second run of the same netlist and seed with ``--no-route --write``,
so router1 was then started on that placement alone, in a process that
loaded the placed netlist with ``--no-pack --no-place``. It routed all
317,651 arcs in 10,659 s (2 h 58 min) and followed the first run's progress
closely:

.. code-block:: text

   IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
    389000 |    91807     291996 |  259   667 |    121617|       4.35    1622.74|
    730000 |   233995     485161 |  491   509 |     43956|      13.35    5237.30|
   1036000 |   391231     633066 |  168   714 |     10426|       8.65   10104.69|
   1070780 |   403877     653491 |  386   374 |         0|      55.84   10658.90|
   Routing complete.

Loaded that way, nextpnr 0.11.1 does not apply the LPF's FREQUENCY
constraints, which it attaches to the clock nets while packing, so the
router worked against its default 12 MHz on every clock and was barely
timing driven. The placement was made with the real targets. The routed
netlist was then loaded once more with the clock targets added to the
promoted clock nets by a pre-route script (``flow/full/clocks.py``, which
reads them from the LPF), the router found no arc to route, and the timing
report below comes from that analysis. ``make place`` and ``make route`` now
split a run this way, with the clock script in the routing step. A route of
the same placement with the targets applied from the start was started
after this record.

Utilization of the routed image:

.. code-block:: text

   TRELLIS_COMB:   72729/  83640    86%
     TRELLIS_FF:   67466/  83640    80%
         DP16KD:     184/    208    88%
     MULT18X18D:      96/    156    61%
     TRELLIS_IO:     142/    365    38%
       SIOLOGIC:      89/    141    63%
        IOLOGIC:      33/    224    14%
        EHXPLLL:       4/      4   100%

Timing
======

.. code-block:: text

   Info: Max frequency for clock '$glbnet$clk_sdram': 134.55 MHz (PASS at 125.00 MHz)
   Warning: Max frequency for clock   '$glbnet$clk_usb': 60.91 MHz (FAIL at 100.00 MHz)
   Info: Max frequency for clock   '$glbnet$tx_sclk': 122.44 MHz (PASS at 120.00 MHz)
   Warning: Max frequency for clock   '$glbnet$rx_sclk': 105.46 MHz (FAIL at 120.00 MHz)
   Info: Max frequency for clock  '$glbnet$clk_core': 58.34 MHz (PASS at 54.00 MHz)

=========  ======  =======================  ==========================
Clock      Target  Routed (MHz)             Post-placement estimate
=========  ======  =======================  ==========================
clk_core   54      58.34, met               50.72
rx_sclk    120     105.46, not met          79.13
tx_sclk    120     122.44, met              84.63
clk_sdram  125     134.55, met              89.25
clk_usb    100     60.91, not met           44.69
=========  ======  =======================  ==========================

``scripts/pnr_summary.py`` on that report:

.. code-block:: text

   report.json  clk_core            58.34 MHz  target   54.0  met
   report.json  rx_sclk            105.46 MHz  target  120.0  FAILED
   report.json  tx_sclk            122.44 MHz  target  120.0  met
   report.json  clk_sdram          134.55 MHz  target  125.0  met
   report.json  clk_usb             60.91 MHz  target  100.0  FAILED
   report.json  hold/min violations 0  met
   report.json  crossing routes 1635 arcs, 0 out of bounds  met
   2 timing checks failed

The routed figures are well above the placer's estimates on every clock.
Both links are also below their out-of-context figures (160 MHz), which
rest on the links' own logic only.

Failing and worst paths
=======================

clk_usb, 16.42 ns (2.80 ns logic, 13.62 ns routing). TXE_N's input
register at the top edge (4,0) drives the host bridge's state logic at the
bottom (27,77) over 5.62 ns of routing, and the write strobe's output
register back at the top edge (6,0) is reached over another 5.76 ns. The
USB pins are split between the top and bottom edges, and the bridge decided
the strobe and every data bit from the sampled flag in one cycle. Fixed in
the RTL after this run (a89a531): the control part and each pad group sit
beside their own pins, joined by plain register hops, with a placement
estimate of 116.90 MHz.

rx_sclk, 9.48 ns (1.92 ns logic, 7.57 ns routing). The last stage of a read
pointer synchronizer in lane 0's inbound speed bridge was placed near its
source in the upper half (24,6), and its output crosses to the write-level
logic at (3,47) over 3.53 ns before six LUT levels of gray-to-binary
decoding. Nothing holds a synchronizer's stages beside its destination, and
the decoding is a serial chain.

clk_core, 17.14 ns (5.42 ns logic, 11.72 ns routing), met with 1.38 ns to
spare. A command from the host bridge at the bottom (36,87) becomes lane 0's
tile buffer input valid at (22,47) and then (9,39), and ends in the carry
chain of a 32-bit framing error counter.

tx_sclk, 8.17 ns, met. The transmit framer's candidate acceptance and fill
slot logic is spread over rows 21 to 48 of the right edge.

clk_sdram, 7.43 ns, met. The trace unit's ring handshake into a record bank's
empty flag.

Hold
====

The analysis reports no hold violation. nextpnr's timing report prints the
count of hold violations only when it is not zero (read in its report code),
so the absence of the line is the result. Its analysis includes the routed
skew of each clock net (seen as ``clk-skew`` steps in its path reports), but
not I/O timing, which ``doc/io_budget.rst`` budgets by hand.

Clock crossings
===============

The post-route crossing script ran in the routing process. It found every
synchronizer and handshake arc but reported 891 arcs of the other kinds as
missing, because a memory crossing names a block RAM read port and nextpnr
merges I/O flops and gearing cells into I/O logic cells. The script now
requires a routed sink only for the bounded kinds (6bf324c), and rerun on
the routed netlist it gives:

.. code-block:: text

   from   to     kind            arcs  max ns   bound  skew ns   bound  result
   core   rx     handshake         10    1.10    8.33     0.36       -  met
   core   rx     synchronizer      49    2.87    8.33     1.91   18.52  met
   core   sdram  synchronizer      31    1.61    8.00     1.16   18.52  met
   core   tx     handshake         20    1.37    8.33     0.93       -  met
   core   tx     synchronizer      48    1.75    8.33     1.15   18.52  met
   core   usb    synchronizer      23    1.40   10.00     0.81   18.52  met
   rx     core   handshake         32    1.37   18.52     0.00       -  met
   rx     core   synchronizer      50    2.30   18.52     1.51    8.33  met
   sdram  core   handshake        152    1.39   18.52     0.00       -  met
   sdram  core   synchronizer      33    1.16   18.52     0.63    8.00  met
   tx     core   handshake         32    1.14   18.52     0.72       -  met
   tx     core   synchronizer      53    2.39   18.52     0.89    8.33  met
   usb    core   synchronizer      25    1.58   18.52     0.40   10.00  met
   crossing routes: 1635 arcs, 0 failed

The other lines of the table list the asynchronous resets, pad inputs,
memory crossings and the two waived gearing resets with their arc counts
and no bound.

Bitstream
=========

ecppack stopped on the routed configuration with "no word named
'IOLOGICA.DELAY.DEL_VALUE'". usb_data[9] is on pin AD3, whose tile
(MIB_R95C18, type SPICB0) has no I/O logic configuration in the Trellis
database, and nextpnr had packed the pin's input and output registers into
that site. No bitstream was made.

Function of the routed netlist
==============================

The netlist smoke test, written after this run, found that the synthesized
tile and level buffers read zero for two of every four rotated rows, where
the RTL runs pass: six row indexes were size casts of a signed loop
variable, which synthesis took as negative. The routed netlist of 55da490
carries that fault. With the indexes corrected (8187c08) the image grows by
about 1,400 LUT equivalents, so this run's figures are of a slightly smaller
netlist than the one that works.

Placement picture
=================

``runs/full/product_placement.png`` (``scripts/placement_png.py
--regions flow/full/floorplan.py``) shows the placement of seed 1. It was
drawn from a second run of the same netlist and seed with ``--no-route
--write``, whose placer reached the same wire length and timing cost at
every iteration as the routed run (762,234 and 1,865 at its last
iteration), so it is the same placement. Engine 0 (red) fills the upper
region and engine 1 (orange) the lower one, the tile buffers (blue) sit at
the left beside the receive link (green), the level buffers (cyan) toward
the right beside the transmit link (yellow), the trace unit (magenta) at
the top and the host (olive) at the bottom. The lane regions and the trace
and host regions are outlined.

Not run or not met
==================

Seeds 2 and 3 and seed 1 with router2 were run on the 55da490 netlist.
Router2 did not converge: after 12 iterations on seeds 1 and 2 and 7 on
seed 3 its overused wires had stopped falling (34,244 at iteration 7 of
seed 2, 40,632 at iteration 12), and the three runs were stopped. Seeds 1
and 2 of the 9b7436c netlist with router1 were stopped after 2.5 hours of
routing with 84,068 and 96,357 arcs left, against 34,930 at the same point
of the 55da490 run. Only seed 1 is routed, the allow-fail option was given,
rx_sclk and clk_usb miss their targets, and no bitstream exists.
