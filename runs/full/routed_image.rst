Place and route of the first release
####################################

The corrected image of commit 9effa33 held 74,275 LUT cells after packing
(88.8% of 83,640) and did not route in three and a half hours of router1,
and router2 diverged on it. The specification's device utilization budget
holds the first release to 66,900 LUT cells (80%) and 178 DP16KD, so that
both engines can grow by a tenth for the quantization matrices. This record
gives where the area was, how it was cut, why the router converged slowly,
and the place and route of the committed RTL on five seeds, which did not
finish routing within the session that ran them.

Area
====

Every step below was checked bit-exact with the engine testbench and the
top-level testbench, and the unit records give the steps inside each unit
(``runs/engine-area.md``, third reduction; ``runs/buffers-area.md``, third
reduction; ``runs/rx-link-ooc.md``, second area pass). LUT cells are
TRELLIS_COMB after packing by nextpnr, for the whole image.

============  ==============================================  ==========  ==========  =====
Commit        Change                                          LUT cells   Flip-flops  EBR
============  ==============================================  ==========  ==========  =====
55da490       first routed image                              72,729      67,466      184
9effa33       corrected image, not routed                     74,275      67,674      184
b33560d       before these changes                            74,280      67,675      184
68e3a16       outbound FIFOs halved, pointer registers,       73,745      67,726      176
              buffers, bridges and receive link cut,
              trace readback after a USB reset
(68e3a16)     adders of up to four bits in LUTs               73,068      67,726      176
52d82bc       engines cut, queue outputs from flops           68,808      68,210      176
5267056       image flattened before mapping                  66,429      67,913      176
============  ==============================================  ==========  ==========  =====

The row in parentheses is a synthesis of 68e3a16 with the carry map change
of 7baf498. The largest single cut was the engines' (2,628 LUT cells each
alone): the lanes lost a saturation that first-release scales never reach,
compared with small constants by bit tests, shared one priority encoder
between their four table addresses and carry a level as lmax and a flag.
The carry map had put every adder of three bits or more on a CCU2C chain,
whose n bits take n + 1 half cells in whole cells. The image had been mapped
module by module and flattened afterwards, so no constant or unused output
crossed a unit boundary; mapped flat it lost 2,379 LUT cells and 297
flip-flops. The outbound FIFO of each speed bridge had shown high-water
marks of 5 to 7 words of 2,048, and at 1,024 words it still holds the
transmit link's worst refusal (850 transmit cycles) with 259 words to
spare, which frees 8 EBR.

The unit report of 5267056 (``make synth``):

.. code-block:: text

   Unit                             Count  LUT plan  LUT    EBR plan  EBR  MULT plan  MULT
   RDOQ engine                      2      30000     42320  8         66   96         96
   Coefficient tile buffer          2      3000      7560   34        34   0          0
   Level buffer and packer          2      2400      4928   34        34   0          0
   Speed bridge                     2      2400      1669   32        24   0          0
   LVDS receive link                1      2500      3983   4         4    0          0
   LVDS transmit link               1      2000      2028   4         4    0          0
   Trace and SDRAM controller       1      3500      2690   8         8    0          0
   Host bridge and register bus     1      2500      1029   4         2    0          0
   Top level, clocks and registers  1      0         152    0         0    0          0
   Total                                   48300     66359  128       176  96         96

Nothing of the function was removed: two engines of 16 lanes taking one
group per cycle with 48 MULT18X18D each, both sign hiding decisions, SECDED
on every tile buffer bank, 1,024 x 288 tile buffers and 256-TU record
stores.

Routability
===========

Router2 was run with ``--router2-heatmap`` on the placement of seed 3 of
9effa33. Its overused wires fell from 78,204 at iteration 2 to 34,438 at
iteration 8 and rose to 35,626 at iteration 9, as in the earlier runs. The
congestion by tile at iteration 7 had two dense spots against the left
edge, at x 5 to 12, y 22 to 30 and x 10 to 25, y 73 to 82, where the tile
buffers sat beside the receive link, and a band along y 15 to 26 with a
column at x 78 to 98, where both engines' group stages, the level buffers
and the trace unit met. In the 165 tiles at x 2 to 12, y 18 to 32 tile
buffer 0 held 1,069 of the 1,224 LUT cells placed there, 93% of the LUT
sites. Summed by unit over the nets, the tile buffers drew 2.4 overused
wire counts per LUT cell, the level buffers 1.5, the receive link 0.9 and
the engines 0.76. The most congested tile buffer nets were its write
steering with the ECC injection masks, the raw read data, the SECDED
decode and the rotation of the bank words into group lanes. The most
congested single nets were engine control signals sent to all sixteen
lanes across the width (``diagonal_s10``, ``tu[2]``).

To tell position from content, the same netlist (b33560d) was placed on
seed 3 with the tile buffers held in regions in the middle of their lanes
(x 40 to 86). The hot spots moved with the tile buffers, and the overused
wires at iterations 4 to 7 were 45,134, 38,530, 35,249 and 33,905 against
45,593, 39,582, 36,499 and 34,632, 2% fewer. The congestion is therefore
that of the tile buffers' own logic, and their regions were kept. The area
cut above brings the image to 79.4% of the LUT cells, but router1 on it
(below) was ahead of the 87% image of 55da490 on one seed only, so the fill
is not the whole cause. The tile buffers' write steering and injection
masks, which draw the most overuse, were not restructured.

Placement
=========

``make pnr-seeds PNR_TIME_LIMIT=2h`` placed and routed seeds 1 to 4 side by
side, one nextpnr process each (static placer, router1, floorplan regions,
neither --timing-allow-fail nor an allow-unconstrained option).

The first attempt, on the flow of commit 5267056, stayed in nextpnr's strict
legalisation on all four seeds for over 25 minutes and was stopped. The
netlist of the flat mapping names a cell after the net that it drives, or
after a neighbour's port, and shares logic between units (both tile
buffers' ECC injection masks take their write-mask LUTs from one copy), so
by name alone 381 LUT-to-flip-flop pairs fell into regions that do not
meet, where the module-by-module netlist of b33560d had none. The floorplan
now binds a cell only under its own net's name and leaves shared logic to
the placer (42,283 cells named after a neighbour, 467 shared), and every
seed then legalised within about ten minutes.

The placer's estimates after placement (MHz). The estimates of the first
routed run were 13 to 34% below its routed figures on every clock, so only
their change is read from them.

=========  ======  ======  ======  ======  ======  =========================
Clock      Target  Seed 1  Seed 2  Seed 3  Seed 4  9effa33, seeds 1 to 3
=========  ======  ======  ======  ======  ======  =========================
clk_core   54      54.26   57.43   51.02   53.91   47.36 to 57.87
rx_sclk    120     83.73   96.38   94.99   83.27   89.63 to 99.10
tx_sclk    120     88.90   98.41   92.50   91.80   76.37 to 83.13
clk_sdram  125     94.64   94.01   100.02  92.77   76.62 to 90.39
clk_usb    100     76.41   76.41   75.15   74.00   117.88 to 123.09
=========  ======  ======  ======  ======  ======  =========================

clk_usb fell from about 120 to about 75 MHz. The USB pad group regions now
hold only the cells named after their own nets (22 LUT cells in usb_ctrl
against 95 by name), so the LUTs of the split bus float, and binding the
pad groups by prefix again, where no logic is shared, is the next step.
The final wire lengths of the placer were 788,022, 779,408, 761,720 and
749,169.

Routing
=======

Router1 began on 303,659 to 303,714 arcs by seed, against about 322,400 for 9effa33. The table
gives the arcs left at about the same routing times, with the runs of
9effa33 (88.8%, stopped by hand) and 55da490 (87%, finished in 10,659 s)
for comparison. The limit of two hours per seed, set so that the session
could record the runs, stopped every seed.

================  ========  ========  ========  ========  ==========  ===============
Routing time (s)  Seed 1    Seed 2    Seed 3    Seed 4    9effa33,    55da490, seed 1
                                                          seeds 1, 3
================  ========  ========  ========  ========  ==========  ===============
about 1,600       179,170   180,325   170,482   111,816   190,057,    121,617
                                                          140,486
about 2,700       145,938   131,990   121,724   73,174    not read    not read
about 4,000       118,424   99,460    89,242    43,463    not read    not read
about 5,200       104,773   73,242    70,756    26,099    87,148,     43,956 at 5,240
                                                          75,542
last reading      99,740    73,242    70,756    25,397    27,462,     0 at 10,659
                  at 5,465  at 4,908  at 5,166  at 5,369  33,279
================  ========  ========  ========  ========  ==========  ===============

Seed 4 ran about 1,000 s ahead of the 55da490 run (43,463 arcs left at
3,995 s against 43,956 at 5,240 s) and the other three well behind it, so
the seeds differ more than the two images do. Seed 4 routed 18,066 arcs in
its last 1,374 s, so at that pace it needed at least another 30 minutes,
and the router slows as it nears the end. Seed 2 began routing about
seven minutes after the others. No seed wrote a
report, a routed netlist or a configuration, so the summary
(``scripts/pnr_summary.py --bar``) fails every seed on its missing report
and the time limit, as it must.

Router2 was run on a fifth placement of the same netlist and flow
(``make place SEED=5``, then ``make route SEED=5 ROUTER=router2``,
80-minute limit). Its overused wires fell from 111,944 at iteration 1 to
29,723 at iteration 8 (against 34,438 for 9effa33) and then rose at
every iteration to 35,482 at iteration 13, when it was stopped by hand, as
on both earlier images.

``runs/full/routed_placement.png`` shows the placement of seed 5, drawn by
``scripts/placement_png.py`` with the regions outlined: engine 0 red,
engine 1 orange, the tile buffers blue against the left edge, the level
buffers cyan toward the right, the trace unit magenta at the top left, the
receive link green and the transmit link yellow-green.

Excerpts of the logs (seed 4's last router1 line, router2's iterations 8
and 13 on seed 5, the floorplan script's first line and the summary's
verdict):

.. code-block:: text

   floorplan: 42283 synthesized cells named after a neighbour and 467 shared between regions left to the placer
   Info: Routing 303659 arcs.
   Info:     742000 |   246353     486144 |  570   430 |     25397|       7.98    5368.56|
   Info:     iter=8 wires=1524993 overused=29723 overuse=30243 archfail=NA
   Info:     iter=13 wires=1578945 overused=35482 overuse=36092 archfail=NA
   seed 4: nextpnr stopped at the time limit of 2h
   release bar: seed 1 FAILED, 0 of 3 other seeds met, FAILED

Not run or not met
==================

No routed timing, hold result, routed crossing or Gray skew figure, pad
route figure for usb_data[9] or bitstream exists for this image, and
``doc/io_budget.rst`` gains no routed figure. Timing closure was therefore
not reached on any clock, and the limiting paths of the routed image are
not known; the placer's estimates above are the only timing of this image.
The four seeds of ``make pnr-seeds`` and the fifth of router2 ran beside
the CI run, the netlist runs, coverage and the full-length receive run on
the same machine, which slowed them by an amount that was not measured.
The table-commit stall and the transmit reset's lost reports are not
addressed here. The netlist smoke test passes on the synthesized image of
5267056 (clean 50 checks, registers 2,038 checks, with every TU exact), and
its planted fault fails it; the four-state run passes on the same netlist
(``doc/netlist_test.rst``).
