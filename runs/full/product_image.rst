Product image, first place and route
####################################

This is the first place and route of the product image, with both engines at
full width and every unit and pin of the top level. The netlist is that of
commit 55da490, synthesized with ``make synth`` and placed and routed with
``make pnr SEED=1 TIMING_ALLOW_FAIL=1`` (static placer, router1, the
floorplan regions of ``flow/full/floorplan.py``). The allow-fail option is
given to this first run only, as the flow allows, so that the reports are
written while timing fails. No later run may use it.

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

Router1 started on 329,434 arcs. It routed 250,000 of them in its first
15 minutes and then slowed as more arcs were ripped up in the congested
regions: 159,652 arcs were left after 19 minutes of routing, 102,174 after
34 and 66,878 after 59, with the ripped-up arcs close to the routed ones in
each block of 1,000 iterations:

.. code-block:: text

   IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |  remaining arcs
    300000 |    64715     233914 |  352   639 |    159652
    450000 |   113664     329516 |  303   603 |    102174
    606000 |   178139     418391 |  481   503 |     66878

   842000 |   292422     538614 |  528   472 |     34771

The run was still going when this record was written, with 34,771 arcs
left after 112 minutes of routing and more arcs ripped up than routed in
each block.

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

Timing
======

No routed timing exists yet. The post-placement estimates are given under
Placement.

Not run or not met
==================

Seeds 2 and 3 and seed 1 with router2 were run on the same netlist. Router2
did not converge: after 12 iterations on seeds 1 and 2 and 7 on seed 3 its
overused wires had stopped falling (34,244 at iteration 7 of seed 2, 40,632
at iteration 12), and the three runs were stopped. No second seed was
routed, hold is reported only as nextpnr's count of violations, and the
bitstream was not packed.
