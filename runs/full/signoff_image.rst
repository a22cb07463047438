Place and route of the mended image
###################################

The image of dbe2d75 (``runs/full/timing_mends.rst``) had no signed-off
seed. Its one routed seed missed clk_usb on a path from the USB control part
through an AND at the bottom right to the left pad group's enable flops,
because synthesis had merged the pad groups' equal registers and the hops
that carry them. This record gives the image that mends that path and the
receive link's admission and timing (1549960), the image that then drives
each bidirectional pin's T input from a flop of its own (5b01ec2), and
their place and route with the flow of the commits named below. No ECO or hand edit of a routed
design was made, so no patch script exists.

Changes
=======

============  ======================================================================
Commit        Change
============  ======================================================================
3709bb0       core-side rates for 4x4 TUs in the specification (no RTL change)
c543ed4       the USB hops, reset hops and each pad group's arrival registers are
              flop banks whose FPGA view keeps every flop a cell of its own; a
              check after synthesis fails on flops shared between pad groups; the
              SDRAM enable flops lose their box and stay in the trace region
1549960       receive link: admission on the store's room alone, 512 records a
              candidate in block RAM; sequence match by equality and registered
              queue flags for 160 MHz out of context
5b01ec2       each bidirectional pin's I/O cell instantiated with a release flop
              of its own on its T input, so nextpnr adds no inverter LUT; the
              check after synthesis fails a T input that no flop of its own
              drives
5db8049       the packed image checked against the specification's limits in
              ``make pack``
============  ======================================================================

``scripts/check_pad_groups.py`` fails on the netlist of dbe2d75 (every pin
enable of the right group loads from ``host.usb.control.feed_reset_n``,
which also feeds both far groups). On that of 1549960 its group part
passes, with each group's pin enables loaded from 15 to 21 flops of its
own; the T-input part added in 5b01ec2 fails it (68 inferred tristate
buffers) and passes on 5b01ec2 (68 pins, 68 flops on their T inputs).

=============  ==========  ==========  =====
Commit         LUT cells   Flip-flops  EBR
=============  ==========  ==========  =====
dbe2d75        66,704      68,021      176
c543ed4        66,652      68,050      176
1549960        66,903      68,103      178
5b01ec2        66,878      68,106      178
=============  ==========  ==========  =====

LUT cells and flip-flops are those of the packed image, as the floorplan
step of ``flow/full/pnr.sh`` counts them. The image of 1549960 is 3 LUT cells above the specification's
limit of 66,900. The receive link's record queues added about 240 cells,
and units whose RTL did not change moved by up to 230 cells between the
syntheses. Of its LUT cells, 68 were the inverters that nextpnr 0.11.1 puts
between an inferred tristate buffer's enable and the pin's T input. In
5b01ec2 those are gone; Yosys mapped 43 more LUT4 elsewhere than for
1549960, and the packed image holds 66,878, 22 under the limit.

Runs
====

Seeds of each image were started side by side (``make -k -jN pnr-seed-...``,
static placer, router1, a time limit of 220 minutes a seed, or 200 for
seeds 9 to 11), beside the netlist runs. In this flow nextpnr's strict
legalisation took 11 to 20 minutes on most seeds and held others for over
an hour; those were stopped. Figures in MHz; "routing" is router1's time.

Image of 1549960. Seeds 1 to 8 were started in one session; seed 4 met every
check, seeds 2 and 8 were stopped in the legalisation after 80 minutes, and
the others were lost when that session's machine stopped. Seeds 3 to 7 were
run again, beside the seeds of 5b01ec2; seed 4 gave the same figures.

======  ========  =======  =======  =======  =======  =====  =====  =================================
Seed    clk_core  rx_sclk  tx_sclk  sdram    clk_usb  hold   pads   result
======  ========  =======  =======  =======  =======  =====  =====  =================================
target  54        120      120      125      100
4       62.08     135.74   124.55   138.83   132.15   0      met    every check met, 3,434 s routing
5       58.14     128.37   123.43   143.86   118.08   0      met    every check met, 9,537 s routing
6       64.80     135.83   118.76   135.46   136.48   0      1      tx_sclk missed; usb_data[9] input
                                                                  route 1.42 ns against 1.30
3                                                                 stopped, 105,351 arcs left after
                                                                  8,287 s of routing
7                                                                 stopped, 116,838 arcs left after
                                                                  7,970 s of routing
======  ========  =======  =======  =======  =======  =====  =====  =================================

Image of 5b01ec2, the image of the README. Seeds 1 to 8, then 9 to 11 when
seeds 4, 5 and 8 had been in the legalisation for 79 minutes and were
stopped.

======  ========  =======  =======  =======  =======  =====  =====  =================================
Seed    clk_core  rx_sclk  tx_sclk  sdram    clk_usb  hold   pads   result
======  ========  =======  =======  =======  =======  =====  =====  =================================
target  54        120      120      125      100
2       57.79     137.29   146.41   135.69   119.22   0      met    every check met, 7,417 s routing
3       59.30     135.10   123.20   148.68   118.88   0      met    every check met, 10,447 s routing
1                                                                 stopped at the time limit, 87,400
                                                                  arcs left after 9,611 s of routing
6                                                                 stopped at the time limit, 83,251
                                                                  arcs left after 8,635 s of routing
7                                                                 stopped at the time limit, 33,999
                                                                  arcs left after 7,555 s of routing
9                                                                 stopped, 91,102 arcs left after
                                                                  3,058 s of routing
10                                                                stopped, 105,877 arcs left after
                                                                  5,222 s of routing
11                                                                stopped, 154,991 arcs left after
                                                                  3,338 s of routing
4, 5,                                                             stopped in the legalisation after
8                                                                 79 minutes
======  ========  =======  =======  =======  =======  =====  =====  =================================

The committed seed is now 2 (``SEED`` in the Makefile), and ``make
pnr-seeds`` runs seeds 2, 1, 3 and 4. On those, seed 2 and seed 3 meet
every check, seed 1 reached the time limit and seed 4 was stopped in the
legalisation, so the release bar (the committed seed and one other) is met
(``scripts/pnr_summary.py --bar`` over the reports of seeds 2 and 3). The
four were not run by ``make pnr-seeds`` itself, but by the same per-seed
rule that it calls.

Post-route checks of 5b01ec2, seed 2 (seed 3): 2,021 crossing arcs within
their bounds; 34 synchronized buses with a worst skew of 5.64 ns against
18.52 (2.60 ns); usb_data[9]'s fabric pad routes at 0.95 and 1.37 ns
against 1.30 and 2.50; the enable paths of every bidirectional pin met,
now the release flop's clock-to-out and one route: usb_data at most
3.76 ns (usb_data[30]) and usb_be 1.61 ns against 6.5, sdram_dq at most
3.39 ns against 9.6. On seed 4 of 1549960, through nextpnr's inverter, the
same paths took up to 6.03, 1.96 and 3.49 ns. The bitstream of seed 2
packs (``make bitstream``, 1,886,385 bytes, not committed and not loaded
on a board); that of seed 4 of 1549960 packed to 1,881,473 bytes.

Worst paths of 5b01ec2, seed 2 (``scripts/pnr_summary.py --paths``)::

  clk_core:  17.30 ns (4.27 logic, 13.04 routing) g_lane[0].level_buffer.cur_op [124, 20]
             -> g_lane[0].level_buffer.g_bank[3].bank.ram.g_tile[2].tile [60, 22]
  clk_sdram:  7.37 ns (1.29 logic, 6.08 routing) trace.ring.upper_next... [36, 2]
             -> trace.ctrl.dq_pins.release_flops.g_copy[27] [102, 2]
  clk_usb:    8.39 ns (2.54 logic, 5.85 routing) host.usb.control.write... [9, 6]
             -> host.usb.control.taken... [8, 6]
  rx_sclk:    7.28 ns (1.92 logic, 5.37 routing) g_lane[0].bridge.u_inbound.g_bank[0].u_bank.rptr_gray_wside [21, 53]
             -> g_lane[0].bridge.u_inbound.g_bank[0].u_bank.g_write_level_pipe.rptr_wside [3, 40]
  tx_sclk:    6.83 ns (1.71 logic, 5.12 routing) g_lane[0].bridge.u_outbound.g_bank[0].u_bank.rptr_gray [116, 36]
             -> g_lane[0].bridge.u_outbound.g_bank[0].u_bank.empty [118, 41]

clk_usb's worst path is inside the control part, in the corner of its
pins, on both images; it was 85.56 MHz on seed 8 of dbe2d75 and 103.89 MHz
on seed 3 of 69ffb5c. The USB enable paths, which failed on seven pins of
69ffb5c at up to 7.94 ns, are all met.

The two seeds of c543ed4 that passed the legalisation (3 and 4) were
stopped after 6,553 and 7,018 s of routing with 84,309 and 70,496 arcs
still overused, when the machine was needed for the seeds of 1549960.

The netlist smoke test (clean 50 passed, registers 2,038 passed, every TU
exact) and the netlist four-state run (4 passed) pass on the images of
1549960 and 5b01ec2 (``doc/netlist_test.rst``).

Not met or not run
==================

Of the eight seeds of 5b01ec2, three were held in the legalisation for
over an hour, and seven of its eleven seeds did not finish routing within
the time limit; routed seeds took 7,417 and 10,447 s of router1. The
placement picture is ``runs/full/signoff_placement.png`` (seed 2 of
5b01ec2). No ECO or hand edit of a routed design was made.
