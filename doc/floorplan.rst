Floorplan
#########

The full image is placed with rectangular regions on the LFE5U-85F tile
grid, where x runs from 0 at the left edge to 126 at the right and y from 0
at the top to 95 at the bottom. Logic fills x 2 to 124 and y 2 to 93. The
device has its 156 multipliers in three rows of 52 (y = 10, 34 and 58) and
its 208 block RAMs in four rows of 52 (y = 22, 46, 70 and 82).

An engine needs 48 multipliers, almost a whole row, so each engine's lane
region spans the full width of the logic and the two lanes split the device
at row 46. Lane 0 holds multiplier rows 10 and 34 and block RAM rows 22 and
46. Lane 1 holds multiplier row 58 and block RAM rows 70 and 82. Each lane
keeps its engine beside its own tile buffer and level buffer, so the 256-bit
group reads and level writes stay inside one region. The receive link sits
against the left edge, where its pads and edge clock are, and the transmit
link against the right edge. The trace unit sits along the top beside the
SDRAM pins, and the host bridge along the bottom. The link, trace and host
regions overlap the lanes.

Regions
=======

``flow/full/floorplan.py`` creates the regions through nextpnr's Python
interface before placement. A cell belongs to the region whose prefix
matches the longest part of its name, so the USB parts leave the host
region. The image is mapped flat, and Yosys names a mapped cell after the
net that it drives, or after a neighbouring cell's port when that net has no
name of its own, so only a cell whose name carries at most one cell type and
port is bound to a region. A LUT or carry cell that feeds a bound cell of a
region that does not meet its own is logic shared between units (both tile
buffers' ECC injection masks share their write-mask LUTs) and is left to the
placer too. In commit 5267056 the rule leaves 42,283 synthesized cells,
most of them LUTs, and 467 shared cells to the placer, which places them
beside the flip-flops, multipliers and block RAMs that stay bound.

=========  ====================================  =======  =====  ==================================================
Region     Cell prefixes                         x        y      Content and reason
=========  ====================================  =======  =====  ==================================================
receive    ``rx_link.``, and of each inbound     2-22     2-93   receive link, beside its pads in bank 6, and
           bank ``u_rptr_sync.``,                                the read pointer synchronizers and write-side
           ``rptr_gray_wside`` and                               level registers of the inbound FIFOs
           ``g_write_level_pipe.``
transmit   ``tx_link.``                          104-124  2-93   transmit link, beside the bank 2 and 3 pads
trace      ``trace.``                            23-103   2-25   trace unit and SDRAM controller, under the top
                                                                 banks
lane0      ``g_lane[0].engine.``,                2-124    2-46   engine 0 with tile and level buffer 0,
           ``g_lane[0].tile_buffer.``,                           multiplier rows 10 and 34, block RAM rows 22 and
           ``g_lane[0].level_buffer.``                           46
lane1      ``g_lane[1].engine.``,                2-124    47-93  engine 1 with tile and level buffer 1,
           ``g_lane[1].tile_buffer.``,                           multiplier row 58, block RAM rows 70 and 82
           ``g_lane[1].level_buffer.``
host       ``host.``                             23-103   76-93  command parser, register bus master, tile
                                                                 injector and the host crossing FIFOs
usb_ctrl   ``host.usb.control.``                 2-30     2-20   USB FIFO control, beside the flags and strobes in
                                                                 bank 0
usb_near   ``host.usb.near.``                    2-52     2-20   pad group of usb_data bits 31:24 in bank 0
usb_left   ``host.usb.left.``                    2-30     76-93  pad group of usb_data bits 9:0 in bank 8
usb_right  ``host.usb.right.``                   96-124   76-93  pad group of usb_data bits 23:10 in bank 4
usb_ad3    ``host.usb.left.pad[9].fabric.``      14-22    86-93  fabric registers of usb_data[9], within a few
                                                                 tiles of AD3
=========  ====================================  =======  =====  ==================================================

The rest of the speed bridges, the top-level logic and the register hops
between the USB parts (``host.usb.hop_``) are left to the placer. Each
bridge has one side in a link domain and one in the core, and each hop
chain joins two corners of the FIFO pins, so the placer spreads it along
its route. With the crossing untimed, the placer put the last stage of an
inbound FIFO's synchronized read pointer 60 rows and more from the logic
that reads it (rx_sclk 99.01 MHz on seed 5 of 95d3bfe, 109.54 MHz on seed 2
of 69ffb5c), so those flops are bound to the receive box. A box for each
whole inbound FIFO, with the receive box cut to rows 34 to 93, kept six
seeds in the legalizer for more than 16 minutes, where without those boxes
every seed passed it within 20 minutes of the start. With the regions of
the table five of eight seeds of dbe2d75 were stopped in the legalizer
after 23 to 37 minutes. The SDRAM data release flops are kept beside the
controller, because their one load net reached a flop beside sdram_dq[17]
in 2.87 ns on seed 2 of 69ffb5c (clk_sdram 118.12 MHz), and their path to
the pins has a whole cycle. The USB
pad group regions are 18 rows deep, although their cells fit in a few rows,
because with regions of 7 or 8 rows against the pins the legalizer of
nextpnr 0.11.1 had not finished after 80 minutes on seed 1, and with 18 rows
it finished in under five. With boxes of two and three rows against the
pins for the usb_data[9] registers and the SDRAM data enables, two seeds
were still in the legalizer after 20 minutes, so the usb_data[9] box keeps
eight rows.

Fill
====

The script counts the LUTs, flip-flops, block RAMs and multipliers that each
region must hold and the sites that it has, writes them to
``floorplan.txt`` beside the log, and stops the run before placement when a
region or the device cannot hold its cells. The figures below are those of
commit 5267056 (``make pnr-seeds``, the same on every seed).

=========  ===================  ===================  ============  ============
Region     TRELLIS_COMB         TRELLIS_FF           DP16KD        MULT18X18D
=========  ===================  ===================  ============  ============
receive    3,983 of 14,280      3,387 of 14,280      4 of 36       0 of 27
transmit   2,028 of 14,280      1,592 of 14,280      4 of 32       0 of 24
trace      2,690 of 14,256      1,913 of 14,256      8 of 35       0 of 35
lane0      27,275 of 40,344     28,371 of 40,344     67 of 104     48 of 104
lane1      27,533 of 43,296     28,711 of 43,296     67 of 104     48 of 52
host       864 of 11,016        905 of 11,016        2 of 35       0 of 0
usb_ctrl   95 of 4,176          71 of 4,176          0 of 0        0 of 12
usb_near   17 of 7,344          27 of 7,344          0 of 0        0 of 22
usb_left   24 of 3,944          30 of 3,944          0 of 12       0 of 0
usb_right  29 of 3,944          33 of 3,944          0 of 12       0 of 0
usb_ad3    0 of 576             2 of 576             0 of 0        0 of 0
device     66,429 of 83,640     67,913 of 83,640     176 of 208    96 of 156
=========  ===================  ===================  ============  ============

The lanes hold 67.6% and 63.6% of their LUT sites, against 79.4% for the
device, because the regions overlap and the cells left to the placer take
sites inside them. The receive region holds 176 synchronizer and level
flops of the inbound FIFOs beyond these figures.

Congestion
==========

A router2 run with congestion heat maps on the placement of seed 3 of
commit 9effa33 (88.8% of the LUT cells) found the densest congestion where
the tile buffers sat, against the left edge beside the receive link: in the
165 tiles around tile buffer 0 it held 1,069 of the 1,224 LUT cells placed
there, and per LUT cell the tile buffers drew 2.4 overused wire counts
against 0.76 for the engines. Moving both tile buffers to regions in the
middle of their lanes (x 40 to 86) moved the hot spots with them and cut the
overused wires at iteration 7 by only 2% (33,905 against 34,632), so the
congestion comes from the tile buffers' own write steering, SECDED decode
and bank rotation, not from their position, and the regions were left as
they are. ``runs/full/routed_image.rst`` gives the runs.

Placement
=========

``runs/full/corrected_placement.png`` shows the placement of seed 3 of that
run, drawn by ``scripts/placement_png.py`` with one pixel block per tile in
the colour of the unit that holds most of its cells, and the regions
outlined in black. Engine 0 is red, engine 1 orange, the tile buffers blue,
the level buffers cyan, the speed bridges violet, the receive link green,
the transmit link yellow-green, the trace unit magenta, the host bridge
olive and every other cell grey.
