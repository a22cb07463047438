Place and route of the mended image
###################################

Six defects found at the pins were mended in the RTL of commit 95d3bfe:
accepted blocks now survive a reset of the receive link's framing side,
blocks are admitted on the room that release frees and the record queue
holds 16 entries, training no longer loops in a fine stage under data
jitter, a header with a good CRC-8 and a bad length is not counted as a
header error, the USB strobes and data enables take the usb domain's
asynchronous reset directly, and trace HIGH_WATER holds while its FIFO is
closed. This record gives the image of that commit, its place and route on
six seeds with the flow of a28e3db, and the sign-off checks of the routed
seeds. No ECO or hand edit of a routed design was made, so no patch script
exists.

Area
====

LUT cells are TRELLIS_COMB after packing (``make pack``), for the whole
image.

============  ==============================================  ==========  ==========  =====
Commit        Change                                          LUT cells   Flip-flops  EBR
============  ==============================================  ==========  ==========  =====
51a9be9       before the mends                                66,429      67,913      176
95d3bfe       the six mends                                   66,635      67,962      176
============  ==============================================  ==========  ==========  =====

The receive link grew by 130 LUT equivalents alone (store read credit and
overrun check, a 16-entry record queue, the framing and store resets, the
fine-stage timer), and the USB pads by 6 LUT cells. The image stays within
the specification's budget of 66,900 LUT cells (79.7%). The pack log places
121 I/O logic cells (33 IOLOGIC, 88 SIOLOGIC), as before the mends. The unit
report of 95d3bfe (``make synth``):

.. code-block:: text

   Unit                             Count  LUT plan  LUT    EBR plan  EBR  MULT plan  MULT
   RDOQ engine                      2      30000     42329  8         66   96         96
   Coefficient tile buffer          2      3000      6963   34        34   0          0
   Level buffer and packer          2      2400      4919   34        34   0          0
   Speed bridge                     2      2400      1818   32        24   0          0
   LVDS receive link                1      2500      4654   4         4    0          0
   LVDS transmit link               1      2000      1977   4         4    0          0
   Trace and SDRAM controller       1      3500      2684   8         8    0          0
   Host bridge and register bus     1      2500      1039   4         2    0          0
   Top level, clocks and registers  1      0         182    0         0    0          0
   Total                                   48300     66565  128       176  96         96

Flow
====

The floorplan script binds every cell under the USB pad groups' prefixes
again (87 LUT cells in usb_ctrl, 18 in usb_near, 23 and 30 in usb_left and
usb_right), because the rule for the flat netlist had left them to the
placer. clk_usb's estimate did not recover with it (65.69 to 76.37 MHz on
the seeds below), so the pad groups' own LUTs were not its cause.

The HeAP placer was tried with the regions on the netlist of 51a9be9
(``PLACER=heap`` with densities 0.65, 0.75 and 0.9). It failed legal
placement every time ("Unable to find legal placement for all cells"), so
the flow keeps the static placer.

Placement
=========

``make pnr-seeds FULL=... PNR_TIME_LIMIT=200m`` placed and routed seeds 1 to
4 side by side (static placer, router1, floorplan regions, no allow-fail
option). Seed 2 sat in router1's first iterations with every arc routed by
ripping up another and 304,644 arcs left for 3,000 iterations, the same
pattern in which seed 4 of the 51a9be9 netlist stayed for 11,000 iterations
(3,299 s), so it was stopped and seed 6 was started in its place with
``make pnr SEED=6``. Seed 5 was placed with ``make place`` and routed with
``make route``. The placer's estimates (MHz) and its final wire length:

=========  ======  ======  ======  ======  ======  ======
Clock      Target  Seed 1  Seed 3  Seed 4  Seed 5  Seed 6
=========  ======  ======  ======  ======  ======  ======
clk_core   54      51.30   47.19   49.88   52.33   52.72
rx_sclk    120     77.75   90.13   104.34  79.10   79.06
tx_sclk    120     113.34  126.41  114.26  122.03  114.26
clk_sdram  125     92.77   88.68   86.87   92.77   91.57
clk_usb    100     76.37   65.69   70.98   73.96   73.58
wire       \-      821,813 785,699 729,687 751,686 775,230
=========  ======  ======  ======  ======  ======  ======

Routing
=======

Arcs left at about the same routing times (router1, about 304,600 arcs at
the start):

================  ========  ========  ========  ========  ========
Routing time (s)  Seed 1    Seed 3    Seed 4    Seed 5    Seed 6
================  ========  ========  ========  ========  ========
about 1,500       203,681   178,493   71,146    75,858    99,916
about 2,700       173,627   152,085   42,493    42,035    56,602
about 4,000       148,420   134,804   26,746    25,938    33,841
about 5,200       137,787   117,407   14,724    15,806    \-
end               128,102   109,831   0         0         0
                  at 6,048  at 6,229  at 5,735  at 7,784  at 7,468
================  ========  ========  ========  ========  ========

Seed 4, the placement with the shortest wire, routed completely in 5,735 s
(1 h 59 min for the whole run), about 4,900 s sooner than the only earlier
routed image (55da490, 10,659 s of routing). Seeds 1 and 3, with the longest
wire, were stopped by hand after about 6,000 s. The netlist of 51a9be9 with
the same flow, run earlier in the session on seeds 1 to 4, left 54,416 and
68,044 arcs on seeds 1 and 3 after 6,694 and 5,025 s when it was stopped;
its seed 2 was stopped at 171,192 arcs after 2,013 s and its seed 4 in the
ripup pattern above. The seeds differ far more than the netlists do.

Timing
======

Seed 4, from the routed timing report (``scripts/pnr_summary.py`` on its
``report.json``):

.. code-block:: text

   clock            target  seed 4
                       MHz      MHz  slack   hold
   clk_core           54.0    59.50  +1.71    met
   rx_sclk           120.0   126.39  +0.42    met
   tx_sclk           120.0   149.66  +1.65    met
   clk_sdram         125.0   123.70  -0.08    met *
   clk_usb           100.0   100.50  +0.05    met
   hold                    0 violations
   crossings               1693 arcs, 0 failed
   buses                   34, skew 3.80 ns
   pad routes              0 failed
   run                     exit 1
   seed 4: clk_sdram: 123.70 MHz below 125.0

Seeds 5 and 6 finished routing later (7,784 and 7,468 s):

=========  ======  ======  ======  ======
Clock      Target  Seed 4  Seed 5  Seed 6
=========  ======  ======  ======  ======
clk_core   54      59.50   61.24   60.63
rx_sclk    120     126.39  99.01   106.48
tx_sclk    120     149.66  145.05  152.35
clk_sdram  125     123.70  139.08  145.77
clk_usb    100     100.50  101.92  99.36
=========  ======  ======  ======  ======

Both have no hold violation and 1,693 crossing arcs within their bounds
(largest Gray pointer skew 3.57 and 4.09 ns). Seed 5 misses rx_sclk on an
inbound bridge's synchronized read pointer, placed at (70,2) while its
write-level logic sits at (10,62), 6.16 ns of one route, as in 55da490.
Seed 6 misses rx_sclk on a training nibble routed from (20,27) to (3,88)
(4.37 ns) and clk_usb by 0.07 ns, and usb_data[9]'s input route is 1.45 ns
against its 1.30 ns limit. No seed meets every clock.

On seed 4, every clock of the image meets its target except clk_sdram, which misses by
0.08 ns. nextpnr exits 1 on that miss and writes its report, routed netlist
and configuration all the same, and the summary fails the seed, as it must.
The placer's estimates were 16 to 30% below the routed figures.

=========  ======  ========================  ================================
Clock      Target  Routed (MHz), seed 4      Limiting path
=========  ======  ========================  ================================
clk_core   54      59.50, met                level buffer 0's TU size into
                                             a bank's read address, 3.88 ns
                                             logic, 12.93 ns routing
rx_sclk    120     126.39, met               an inbound bridge's read pointer
                                             into its write-level pipe, 1.92
                                             ns logic, 6.00 ns routing
tx_sclk    120     149.66, met               the framer's ready and valid
                                             logic, 1.71 ns logic, 4.97 ns
                                             routing
clk_sdram  125     123.70, not met           the trace ring's load decision
                                             into its upper-half flag, 1.50
                                             ns logic, 6.58 ns routing
clk_usb    100     100.50, met               TXE_N's input register into the
                                             control part's read decision,
                                             3.22 ns logic, 6.73 ns routing
=========  ======  ========================  ================================

clk_sdram's path runs from a flop at (20,6) through four LUTs spread over
x 28 to 75 of the trace region and back to (39,6): 6.58 ns of its 8.08 ns
is routing between LUTs of the trace ring that the placer spread across the
81 columns of the trace region. Holding the ring's pointer logic in a
smaller box, or registering the load decision, is the step left. clk_usb,
at 60.91 MHz in 55da490 before the USB bus was split into pad groups beside
their pins, meets its target by 0.05 ns.

Hold, crossings and pads
========================

nextpnr reports no hold violation on seed 4. The post-route crossing script
listed 1,693 arcs of the 31 crossing groups and found every synchronizer and
handshake arc within its bound (worst synchronizer arc 4.86 ns, core to rx,
against 8.33 ns). The Gray pointer skew check read 34 synchronized buses,
with the largest skew 3.80 ns (an inbound bridge's read pointer into
rx_sclk) against the 18.52 ns of the source period. usb_data[9]'s fabric
registers are 1.21 ns from AD3 (input, limit 1.30 ns) and 1.02 ns to it
(output, limit 2.50 ns).

The routed T paths were read from the same report. The SDRAM's data
enable reaches sdram_dq[23] in 11.09 ns, against the 6.6 ns that SDRAM
turn-on allows (``doc/io_budget.rst``): the last hop from the enable's
inverter to the pin is 9.8 to 10.9 ns on sdram_dq[16] to sdram_dq[31] and
2.0 to 3.5 ns on the lower half. The worst USB T path is 8.37 ns
(usb_data[5]) against 11.5 ns.

Correction, from a later reading: the "delay" of an endpoint in the
report's detailed net timings is the arrival time at that pin, which
carries the clock network's delay to the launching flop and every cell and
route before the pin, not the delay of the last route. The figures above
are such arrival times. On a two-pin probe the arrival at T was 7.15 ns
where the path from the enable flop's clock was 2.04 ns. The routed enable
paths of later images are summed from route delays by
``flow/full/pad_routes.py``.

Bitstream
=========

``make bitstream SEED=4`` packed the routed configuration of seed 4 with
ecppack (1,872,850 bytes, compressed). The bitstream is not committed and was
not loaded into a device.

Placement picture
=================

``runs/full/mended_placement.png`` shows the routed placement of seed 4,
drawn by ``scripts/placement_png.py`` from its routed netlist with the
regions outlined: engine 0 red, engine 1 orange, the tile buffers blue, the
level buffers cyan, the trace unit magenta at the top left, the receive link
green and the transmit link yellow-green.

Not run or not met
==================

No routed seed meets every clock (seed 4 misses clk_sdram by 0.08 ns, seeds
5 and 6 miss rx_sclk by 1.77 and 1.06 ns), and the SDRAM
turn-on budget fails by 4.5 ns on its routed T paths, so the release bar
(seed 1 and one other seed meeting every clock) is not met. Seeds 1 and 3
did not finish routing. The bitstream and the T-path figures are of seed 4
only. The netlist smoke test and the netlist four-state
run were not repeated on the netlist of 95d3bfe. The seeds ran beside each
other, the unit and top-level test runs and one CI run on the same machine,
which slowed them by an amount that was not measured. The crossing check
gives no bound for asynchronous resets, FIFO memory paths and pad inputs,
and nextpnr times no I/O.
