First full image
################

The first full image was synthesized, packed and started through place and
route at commit d331d07, with every unit that had landed by then. It was
run from a clean export of that commit with ``make test``, and the place
and route run with ``make pnr TIMING_ALLOW_FAIL=1``. The allow-fail option
was given to this first run only. No later run may use it.

Synthesis and pack
==================

Synthesis took 1,171 s and pack 45 s. Every port passed the pin check
against the synthesized netlist, and nextpnr found every clock net named in
the LPF.

================================  ========  ========  ========  ====  =========  ====
Unit                              LUT plan  LUT       EBR plan  EBR   MULT plan  MULT
================================  ========  ========  ========  ====  =========  ====
RDOQ engine (2)                   30,000    92,738    8         2     96         96
Coefficient tile buffer (2)       3,000     8,413     34        34    0          0
Level buffer and packer (2)       2,400     6,462     34        34    0          0
Speed bridge (2)                  2,400     4,438     32        32    0          0
LVDS receive link                 2,500     8,477     4         4     0          0
LVDS transmit link                2,000     1,983     4         4     0          0
Trace and SDRAM controller        3,500     2,870     8         9     0          0
Host bridge and register bus      2,500     1,015     4         2     0          0
Top level, clocks and registers   0         915       0         0     0          0
Total                             48,300    127,311   128       121   96         96
================================  ========  ========  ========  ====  =========  ====

The LUT column counts LUT4 once, CCU2C twice and TRELLIS_DPR16X4 six times.
The packer reported:

.. code-block:: text

   TRELLIS_COMB:  136369/  83640   163%
   TRELLIS_FF:    107585/  83640   128%
   DP16KD:           121/    208    58%
   MULT18X18D:        96/    156    61%
   EHXPLLL:            4/      4   100%
   TRELLIS_IO:       142/    365    38%

Place and route
===============

An earlier netlist of the same flow (commit a803595, 150,298 TRELLIS_COMB
after packing) was placed with the static placer and the floorplan
regions. The placer could not spread the cells, since the device holds
83,640 of them, and the run was stopped after 32 minutes with the overlap
still at 57% for LUTs. No routing, timing or bitstream result exists yet.

Cause and next step
===================

The image is 1.6 times the device. The two engines alone are 92,738 LUTs
against a plan of 30,000, and 2 EBR against 8, so the engine keeps in logic
what the plan put in block RAM. The tile buffers are 2.8 times and the
receive link 3.4 times their estimates. Place and route can only be tried
again once the engines come close to their estimate. The floorplan
regions, the PLL placement and the LVDS pin rules have not been checked by
a completed placement.

Later run
=========

The CI run of commit c839c27, in a clean export with an empty home
directory, took 1,088 s in all, with the synthesis (1,046 s) running beside
the unit tests. The engines had shrunk to 88,379 LUTs, and the packer
reported:

.. code-block:: text

   TRELLIS_COMB:  131922/  83640   157%
   TRELLIS_FF:     84188/  83640   100%
   DP16KD:           121/    208    58%

========================  ========  ========
Figure                    d331d07   c839c27
========================  ========  ========
LUTs, synthesis           127,311   122,928
TRELLIS_COMB, packed      136,369   131,922
TRELLIS_FF, packed        107,585   84,188
========================  ========  ========

Unchecked
=========

* Timing of every clock, hold included, and the routed skew of the gray
  pointers of the host FIFOs.
* The routed pad-to-register delays of the USB bus against the 2.1 ns of
  the USB budget.
* Whether one transmit edge clock can reach the lanes of both banks 2 and
  3, since the transmit link uses a single ECLKSYNCB.
* The bitstream.

After the first engine reduction
================================

The CI run of commit 2d5fbb5 synthesized the image in 1,063 s with the
engine after its first area changes (queue credit, costs sized for the
weight of 256, carried values in distributed RAM). Pack reported:

.. code-block:: text

   DP16KD:        121/   208    58%
   MULT18X18D:     96/   156    61%
   TRELLIS_FF:  61754/ 83640    73%
   TRELLIS_COMB: 109345/ 83640   130%

The per-unit table of that run gives the two engines 69,908 LUT
equivalents, down from 92,738, and the receive link 7,323 after its rework.
The flip-flops now fit, and the LUT cells are still 1.3 times the device,
so place and route was not attempted again.
