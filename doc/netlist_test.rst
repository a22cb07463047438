Netlist smoke test
##################

The top-level testbench can be built around the synthesized image in place
of the RTL. ``make netlist-smoke`` takes the JSON netlist that ``make synth``
writes, checks that every cell type in it has a simulation model in
``sim/ecp5``, writes it out as Verilog with Yosys and builds ``tb_top`` with
Verilator and ``NETLIST`` defined. The clean and registers scenarios then run
against the C++ model and are judged exactly as in the RTL run: every result
record and level word of both candidates must match, and every register read,
write and acknowledge time of the register scenario must be as the model
expects.

The netlist is taken from the FPGA views of the RTL (the files under
``rtl/*/fpga/``), so this is also the only top-level run of the block RAM
tiles, carry chains and lane products as they are mapped for the device.

Cell models
===========

The models are written from the cells' published behaviour. Each handles the
modes that the image uses and stops the run with ``$fatal`` on any other
setting, so a mode that the synthesis starts to use cannot simulate silently
wrong.

================  ======  ============================================================
Cell              Count   Modes handled
================  ======  ============================================================
TRELLIS_FF        67,592  clock or inverted clock, CE used, inverted or tied high,
                          synchronous (LSR over CE) or asynchronous LSR, set or reset,
                          GSR disabled; each flop starts at its set or reset value
LUT4              43,815  any INIT
CCU2C             13,412  carry mode (INJECT1 NO), the model of the RTL run
TRELLIS_DPR16X4   337     write on the rising WCK edge with WRE high, asynchronous read
DP16KD            184     the model of the RTL run
MULT18X18D        96      A and B registered on CLK0, no pipeline register, output
                          registered on CLK0, CE0 and synchronous RST0, parallel inputs
Clock and I/O     59      the models of the RTL run (EHXPLLL, ECLKSYNCB, CLKDIVF,
                          DELAYF, IDDRX2F, ODDRX1F, ODDRX2F)
================  ======  ============================================================

Counts are those of the image synthesized from commit 9b7436c. The 68
tristate buffers of the SDRAM and USB data pins stay Yosys internal cells
and are written as continuous assignments. The I/O buffers are not in the
netlist, because nextpnr inserts them.

``tests/top/netlist.py`` prepares the JSON before it is written out. It
fails when a cell type has no model or a cell carries a parameter that its
model does not declare. The only exceptions are the 115 pin-routing
parameters of DP16KD that route a pin to itself (``ADA0MUX`` set to
``ADA0``) and ``INIT_DATA`` at ``STATIC``, which it removes, because
Verilator refuses a parameter that the module does not declare. It also
turns the gate-level tristate buffers into word-level ones, which Yosys
writes as expressions, and disconnects the carry outputs that
``scripts/carry_ends.py`` has opened, because Verilator refuses an output
tied to a constant.

Running
=======

::

    make synth
    make netlist-smoke

``make netlist-smoke`` runs the synthesis first when its inputs have changed.
The testbench, logs and run times go to ``build/tb_top/netlist/``.
``NETLIST_SCENARIOS`` picks other scenarios and ``NETLIST_JOBS`` (4) sets
the Verilator build jobs. ``NETLIST_FAULT=cell:bit`` inverts one INIT bit
of the named LUT4 in a copy of the netlist and builds it in
``build/tb_top/netlist-fault/``. The fault shows only when the scenario
drives that LUT to the inverted entry and the output reaches a checked word.

Limits
======

The netlist is flat and keeps only the nets that synthesis did not merge,
under their hierarchical names as escaped identifiers. The testbench probes
the SDRAM write data behind its pad and the receive alignment flag by those
names. The level buffer residency is not kept, so the stall at 256 resident
TUs cannot be observed and the stall_256 scenario fails its stall check on
the netlist. The progress and training displays of ``+verbose`` are left
out.

The run is a zero-delay functional check. Routing delays, hold and the
behaviour of the clock crossings under real skew are not covered, and the
netlist is taken before nextpnr packs it. Every flop starts at its set or
reset value, as after configuration, where the RTL run starts from random
values. Distributed RAM without an initial value starts at zero.

Run time
========

Figures for the image of commit 9b7436c (Verilator 5.046, 4 build jobs).

=======================================  ==========================================
Step                                     Time
=======================================  ==========================================
netlist check and Verilog write          under 1 minute (90 MB of Verilog)
Verilator build                          2,674 s, largest process 6.1 GB, about
                                         10 GB with the four compile jobs
clean scenario (115 us simulated)        38 s, against 14 s for the RTL
registers scenario (434 us simulated)    149 s, against 58 s for the RTL
=======================================  ==========================================

Results
=======

The netlist run does not yet pass. Both scenarios deliver every result
record, and every register access of the register scenario is answered in
its time (1,442 acknowledge times checked), but the level words differ from
the model.

=========  =============================================  ======================
Scenario   Exact TUs (candidate 0, candidate 1, of 24)    Checks failed
=========  =============================================  ======================
clean      9, 6                                           33 of 50
registers  9, 6                                           33 of 4,922
=========  =============================================  ======================

In every group the first two rows come out right and the last two wrong, and
the records of larger TUs differ in their cost. The RTL built from the same
FPGA views with the same cell models passes the clean scenario, so the fault
lies between the RTL and the netlist. The level buffer reproduces it alone
(``tests/level`` harness on the unit's netlist, scan case 1,552 of 3,119
checks failed), with the Yosys cell library as well as with these models,
and also when the unit is only elaborated and mapped to generic gates.

The cause is six array indexes of the form ``write_rows[2'(b + 2)]``, with
an ``int`` loop variable, four in ``rdoq_level_buffer.sv`` and two in
``rdoq_tile_buffer.sv``. A size cast keeps the signedness of its operand, so
read_slang takes ``2'(b + 3)`` at 3 as -1, an index outside the array, and
the synthesized logic reads zero for every rotated row that lands on index 2
or 3. Verilator takes the same two bits as unsigned, which is why the RTL
runs pass. With the casts written ``2'(unsigned'(b + 2))`` the netlist of
the level buffer passes its unit test (11 cases, 0 failed), and the whole
image synthesized with all six corrected passes both scenarios (clean 50
checks and registers 4,922 checks, 0 failed, every TU of both candidates
exact, in 48 s and 184 s). The corrected image has 74,760 LUT equivalents
against 73,316, because the rotated rows are no longer removed as constant.

Planted faults
==============

Bit 0 of ``g_lane[0].engine.write_level_LUT4_Z`` (INIT 16'hfc30 made
16'hfc31) was planted in the image of commit 9b7436c. The clean log came out
identical to the unplanted run, so the scenario never reaches that entry
(select and both level bits low) with an effect on a checked word, and the
plant is not a useful check. On the netlist of the level buffer alone with the casts corrected,
bit 0 of ``op_words_LUT4_Z_10`` is caught by the unit harness (scan case 121
of 3,106 checks failed, against none without the plant).
