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
region.

=========  ====================================  =======  =====  ==================================================
Region     Cell prefixes                         x        y      Content and reason
=========  ====================================  =======  =====  ==================================================
receive    ``rx_link.``                          2-22     2-93   receive link, beside its pads in bank 6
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

The speed bridges, the top-level logic and the register hops between the
USB parts (``host.usb.hop_``) are left to the placer. Each bridge has one
side in a link domain and one in the core, and each hop chain joins two
corners of the FIFO pins, so the placer spreads it along its route. The USB
pad group regions are 18 rows deep, although their cells fit in a few rows,
because with regions of 7 or 8 rows against the pins the legalizer of
nextpnr 0.11.1 had not finished after 80 minutes on seed 1, and with 18 rows
it finished in under five.

Fill
====

The script counts the LUTs, flip-flops, block RAMs and multipliers that each
region must hold and the sites that it has, writes them to
``floorplan.txt`` beside the log, and stops the run before placement when a
region or the device cannot hold its cells. The figures below are those of
the corrected image (commit 9effa33, corrected product image run), whose
record keeps the LUT and flip-flop columns.

=========  ===================  ===================
Region     TRELLIS_COMB         TRELLIS_FF
=========  ===================  ===================
receive    4,467 of 14,280      3,705 of 14,280
transmit   1,963 of 14,280      1,608 of 14,280
trace      2,724 of 14,256      1,844 of 14,256
lane0      30,191 of 40,344     28,162 of 40,344
lane1      30,198 of 43,296     28,162 of 43,296
host       869 of 11,016        912 of 11,016
usb_ctrl   109 of 4,176         73 of 4,176
usb_near   19 of 7,344          28 of 7,344
usb_left   25 of 3,944          32 of 3,944
usb_right  31 of 3,944          40 of 3,944
usb_ad3    0 of 576             2 of 576
device     74,275 of 83,640     67,674 of 83,640
=========  ===================  ===================

The lanes hold 74.8% and 69.7% of their LUT sites, against 88.8% for the
device, because the regions overlap and the cells left to the placer take
sites inside them.

Placement
=========

``runs/full/corrected_placement.png`` shows the placement of seed 3 of that
run, drawn by ``scripts/placement_png.py`` with one pixel block per tile in
the colour of the unit that holds most of its cells, and the regions
outlined in black. Engine 0 is red, engine 1 orange, the tile buffers blue,
the level buffers cyan, the speed bridges violet, the receive link green,
the transmit link yellow-green, the trace unit magenta, the host bridge
olive and every other cell grey.
