Corrected product image, second place and route
################################################

This run places and routes the product image after three changes that the
first routed image (commit 55da490, ``runs/full/product_image.rst``) called
for: the buffers' signed row indexes corrected (8187c08), the USB FIFO
bridge rebuilt around its split pins with usb_data[9]'s registers in the
fabric (a89a531, 1950afc), and the gray pointers of every dual-clock FIFO
decoded in two LUT levels instead of four (9effa33), aimed at the rx_sclk
path that failed in the first run. The netlist is that of commit 9effa33,
synthesized with ``make synth``. Seeds 1, 2 and 3 were placed and routed
side by side with ``flow/full/pnr.sh`` in one nextpnr process each
(``STAGE=all``, static placer, router1, floorplan regions), so that the
router ran against the LPF's clock targets from the start. The allow-fail
option was not given. nextpnr 0.11.1 still writes its reports, the routed
netlist and the configuration when a clock fails, and then exits with 1.

Fit
===

The corrections cost LUTs. The buffers' rotated rows were removed as
constant in the 55da490 netlist and are now built, and each gray decoder
grows by seven LUTs.

=========  ==================================  ============  ==========  ===============
Commit     Netlist                             LUT equiv.    LUT cells   Flip-flops
=========  ==================================  ============  ==========  ===============
55da490    first routed image                  73,314        72,729      67,466
9effa33    corrected image (this run)          74,888        74,275      67,674
454f029    host refusal of unselected tiles    74,906        74,293      67,675
=========  ==================================  ============  ==========  ===============

LUT equivalents come from the unit report (LUT4 once, CCU2C twice, DPR16X4
six times), LUT cells (TRELLIS_COMB) and flip-flops (TRELLIS_FF) from the
packer, the last row from the CI run of 454f029. The unit report of
9effa33:

.. code-block:: text

   Unit                             Count  LUT plan  LUT    EBR plan  EBR  MULT plan  MULT
   RDOQ engine                      2      30000     48830  8         66   96         96
   Coefficient tile buffer          2      3000      6747   34        34   0          0
   Level buffer and packer          2      2400      5170   34        34   0          0
   Speed bridge                     2      2400      2914   32        32   0          0
   LVDS receive link                1      2500      4467   4         4    0          0
   LVDS transmit link               1      2000      1963   4         4    0          0
   Trace and SDRAM controller       1      3500      2828   8         8    0          0
   Host bridge and register bus     1      2500      1054   4         2    0          0
   Top level, clocks and registers  1      0         915    0         0    0          0
   Total                                   48300     74888  128       184  96         96

The packed image uses 74,275 of 83,640 LUT cells (88.8%), against 86% for
the first routed image.

Placement
=========

The floorplan script's region table, with the four USB regions of the
rebuilt bridge:

.. code-block:: text

   floorplan: region          x      y          TRELLIS_COMB            TRELLIS_FF
   floorplan: receive     2-22   2-93       4467 /    14280       3705 /    14280
   floorplan: transmit  104-124  2-93       1963 /    14280       1608 /    14280
   floorplan: trace      23-103  2-25       2724 /    14256       1844 /    14256
   floorplan: lane0       2-124  2-46      30191 /    40344      28162 /    40344
   floorplan: lane1       2-124 47-93      30198 /    43296      28162 /    43296
   floorplan: host       23-103 76-93        869 /    11016        912 /    11016
   floorplan: usb_ctrl    2-30   2-20        109 /     4176         73 /     4176
   floorplan: usb_near    2-52   2-20         19 /     7344         28 /     7344
   floorplan: usb_left    2-30  76-93         25 /     3944         32 /     3944
   floorplan: usb_right  96-124 76-93         31 /     3944         40 /     3944
   floorplan: usb_ad3    14-22  86-93          0 /      576          2 /      576
   floorplan: device                        74275 /    83640      67674 /    83640

The placer's estimates after placement (MHz):

=========  ======  ==========  ==========  ==========  ===========================
Clock      Target  Seed 1      Seed 2      Seed 3      55da490 seed 1, for
                                                       comparison
=========  ======  ==========  ==========  ==========  ===========================
clk_core   54      49.26       57.87       47.36       50.72
rx_sclk    120     99.10       92.58       89.63       79.13
tx_sclk    120     76.37       83.13       80.75       84.63
clk_sdram  125     76.62       90.39       83.43       89.25
clk_usb    100     120.98      117.88      123.09      44.69
=========  ======  ==========  ==========  ==========  ===========================

The estimates of the first run were 13 to 34% below its routed figures on
every clock, so only the change between the two runs is read from them.
clk_usb went from 44.69 to between 117.88 and 123.09 MHz with the rebuilt
bridge, and rx_sclk from 79.13 to between 89.63 and 99.10 MHz. The final
wire lengths of the placer were 817,201 (seed 1), 813,647 (seed 2) and
770,408 (seed 3), against 762,234 for the first run, and its refinement
took 1,246, 1,459 and 1,215 s.

``runs/full/corrected_placement.png`` shows the placement of seed 3, drawn
from a second run of the same netlist and seed with ``STAGE=place``, whose
placer reached the same timing cost and wire length at every iteration as
the routing run (1,683 and 797,793 at iteration 10, 1,532 and 770,408 at
the last).

Routing
=======

Router1 ran on seeds 1 and 3 for about three and a half hours, and neither
had finished when both were stopped by hand to free the machine for the
final checks. The table gives the arcs left at about the same routing
times, with the 55da490 run for comparison (its placement routed alone,
against the default 12 MHz targets).

================  =====================  =====================  ===========================
Routing time (s)  Seed 1, arcs left      Seed 3, arcs left      55da490 seed 1, arcs left
================  =====================  =====================  ===========================
about 1,620       190,057                140,486                121,617
about 5,240       87,148                 75,542                 43,956
about 10,100      42,693                 45,718                 10,426
last reading      27,462 at 12,853       33,279 at 12,997       0 at 10,659
================  =====================  =====================  ===========================

Both seeds were behind the first run from the first half hour on. Below
about 60,000 arcs left their progress slowed to between 4 and 9 arcs a
second (seed 1 went from 35,604 to 27,462 in its last 1,790 s), against
about 7 for the first run over the same stretch. The image has 1,546 more
LUT cells than 55da490 (88.8% against 86%), and the buffers' rotated rows
account for most of them (1,463 of the 1,574 added LUT equivalents). At 86%
router1 finished in 10,659 s, and at 88.8% neither seed had finished at
the last reading.

Seed 2 was stopped after 4,835 s of routing with 145,943 arcs left, when it
was clearly behind the other two. Router2 was tried on the placement of
seed 3 (``make route SEED=3 ROUTER=router2``, after fixing the route stage,
which had routed with the placement's own router setting). Its overused
wires fell from 117,941 at iteration 1 to 34,220 at iteration 7 and then
rose again to 38,781 at iteration 11, when it was stopped, as on the
55da490 image.

Not run or not met
==================

No routed figure, timing report, hold result, crossing or pad route
report and no bitstream exist for this image. The rx_sclk and clk_usb
changes are seen only in the placer's estimates, and usb_data[9]'s routes
only on the pin probe. The RTL has changed since 9effa33 (the host
bridge's refusal of a TILE command for an unselected engine and the level
buffer's ready after a commit), so the next route must start from a new
synthesis. ``make place`` and ``make route`` split such a run, so that a
kept placement can be routed by a later process.
