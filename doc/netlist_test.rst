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
TRELLIS_FF        67,824  clock or inverted clock, CE used, inverted or tied high,
                          synchronous (LSR over CE) or asynchronous LSR, set or reset,
                          GSR disabled; each flop starts at its set or reset value
LUT4              45,269  any INIT
CCU2C             13,430  carry mode (INJECT1 NO), the model of the RTL run
TRELLIS_DPR16X4   346     write on the rising WCK edge with WRE high, asynchronous read
DP16KD            184     the model of the RTL run
MULT18X18D        96      A and B registered on CLK0, no pipeline register, output
                          registered on CLK0, CE0 and synchronous RST0, parallel inputs
Clock and I/O     59      the models of the RTL run (EHXPLLL, ECLKSYNCB, CLKDIVF,
                          DELAYF, IDDRX2F, ODDRX1F, ODDRX2F)
================  ======  ============================================================

Counts are those of the image synthesized from commit 9effa33. The 68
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

Figures for the image of commit 9effa33 (Verilator 5.046, 4 build jobs).

=======================================  ==========================================
Step                                     Time
=======================================  ==========================================
netlist check and Verilog write          under 1 minute (92 MB of Verilog)
Verilator build                          2,250 s, largest process 6.1 GB
clean scenario (115 us simulated)        34 s
registers scenario (434 us simulated)    144 s
=======================================  ==========================================

Results
=======

The image of commit 5267056, the one placed for the release
(``runs/full/routed_image.rst``), passes both scenarios with every TU of
both candidates exact and every register read returning its value. That
image is mapped flat, and the mapping keeps no net for the register bus's
valid and acknowledge flops, so the netlist build has no bus monitor and the
registers scenario checks no acknowledge time there (1,442 are checked in
the RTL run). The image of commit 9effa33, mapped module by module, passed
both scenarios with every acknowledge timed.

=========  =========  ==========================  =============================
Image      Scenario   Exact TUs (of 24 each)      Checks
=========  =========  ==========================  =============================
5267056    clean      24, 24                      50, 0 failed (28 s)
5267056    registers  24, 24                      2,038, 0 failed (105 s)
9effa33    clean      24, 24                      50, 0 failed
9effa33    registers  24, 24                      4,922, 0 failed
69ffb5c    clean      24, 24                      50, 0 failed (16 s)
69ffb5c    registers  24, 24                      2,038, 0 failed (62 s)
dbe2d75    clean      24, 24                      50, 0 failed (24 s)
dbe2d75    registers  24, 24                      2,038, 0 failed (66 s)
1549960    clean      24, 24                      50, 0 failed
1549960    registers  24, 24                      2,038, 0 failed
5b01ec2    clean      24, 24                      50, 0 failed (19 s)
5b01ec2    registers  24, 24                      2,038, 0 failed (98 s)
=========  =========  ==========================  =============================

The images of commits 69ffb5c, dbe2d75, 1549960 and 5b01ec2 are mapped flat
as 5267056 is, so their registers runs check no acknowledge time either.
The run times of 1549960 were not kept. The image of 5b01ec2 instantiates
the I/O cells of its 68 bidirectional pins, which take the project's
TRELLIS_IO model; its testbench build took 1,688 s. The planted CRC
fault below was not run on them.

The first run of this test, on the image of commit 9b7436c, failed both
scenarios. Every record arrived but the level words differed, because six
array indexes of the form ``write_rows[2'(b + 2)]`` with an ``int`` loop
variable, four in ``rdoq_level_buffer.sv`` and two in
``rdoq_tile_buffer.sv``, kept the signedness of their operand. read_slang
took ``2'(b + 3)`` at 3 as -1, an index outside the array, and the
synthesized logic read zero for every rotated row at index 2 or 3, where
Verilator took the same bits as unsigned and the RTL runs passed. The
indexes are now plain unsigned arithmetic, and ``make synth`` runs
``scripts/check_index_signs.py`` on the whole image so that a narrow signed
index stops the build.

Planted faults
==============

Bit 5 of ``tx_link.u_control.u_framer.crc_payload_LUT4_Z_12``, a
four-input XOR in the transmit payload CRC, was planted in the image of
commit 9effa33 (``NETLIST_FAULT=tx_link.u_control.u_framer.crc_payload_LUT4_Z_12:5``,
INIT 16'h6996 made 16'h69b6). The clean scenario fails: the downstream
receiver counts 19 CRC errors and drops 19 blocks, candidate 0 delivers 2
of its 24 records and candidate 1 none, and the run ends with
``clean: 2 passed, 2 failed`` after waiting its full 3 ms for the missing
TUs (1,091 s of run time).

The same plant in the image of commit 5267056, whose CRC LUT has the same
name and table, fails the clean scenario as well: candidate 0 delivers 7 of
its 24 records and candidate 1 two, none of them exact, and the run ends with
``clean: 0 passed, 11 failed`` after 965 s.

An earlier plant, bit 0 of ``g_lane[0].engine.write_level_LUT4_Z`` in the
image of commit 9b7436c, left the clean log identical to the unplanted run,
because the scenario never drives that entry with an effect on a checked
word. A plant is only a check where its entry is reached.

Four-state run
==============

A short Icarus run of ``tests/fourstate/tb_fourstate.sv`` must show no
control output of the top level at X or Z after the reset of its own
domain. The board is at rest: the upstream transmitter sends its training
preamble and bursts with the lanes skewed, the USB FIFO has nothing to read
and no room to write, and the SDRAM data bus floats. The testbench samples
every output on both edges of its domain clock from the release of that
domain's reset. A tristate bus may float but never read X, and every domain
must be sampled at least 100 times. It is made three ways.

===========  =====================================  ========================================
Run          Design                                 Command and state
===========  =====================================  ========================================
direct       the RTL source                         ``make -C tests/fourstate check`` (in
                                                    CI), a listed miss, because Icarus 13
                                                    rejects array-valued localparams,
                                                    functions returning unpacked arrays and
                                                    a struct pattern with member names
slang        the RTL elaborated by read_slang and   ``make -C tests/fourstate check`` (in
             written as plain Verilog with the      CI), 80 us
             hierarchy kept
netlist      the synthesized image, ECP5 cells      ``make -C tests/fourstate netlist-check
             with the project's models              NETLIST_JSON=...`` (outside CI)
===========  =====================================  ========================================

Each run is shown to fail on three planted faults: the SDRAM RAS strobe
forced to X, the heartbeat counter left at X, which its own increment keeps
at X on ``led[0]``, and a board reset that is never released, which leaves
no port sampled. On the netlist the heartbeat counter has no kept name, so
the flop that drives ``led[0]`` is forced for 1 ns instead. Its next value is
its own XOR with the carry, so it stays X as the whole counter does in the
RTL. The other two faults are planted on the top-level ports, as in the RTL
runs.

The netlist run takes the JSON of ``make synth`` through
``tests/top/netlist.py``, as the smoke test does, and writes it as Verilog
with the cell instances kept. The names that synthesis left as aliases are
purged, except the resets, clocks and lock that the testbench probes, to
shorten the Icarus compile, which took 2,682 s and 3.9 GB with them. The
compile time grows faster than the instance count (10,000 flops of the
``sim/ecp5`` model in one module take 79 s and 20,000 take 537 s), so the
flat netlist of about 127,000 cells is slow to read whatever its names.
LUT4 and CCU2C take the models in ``tests/fourstate/cells``, which read
their tables through a tree of selects. The indexed read of the ``sim/ecp5``
models returns X when any input is X, even where every entry that the input
could pick is equal. The two models agree with the ``sim/ecp5`` models on
every known input.

Every flop of the netlist starts at its configured value, as on the device,
where the RTL runs start from X. The X sources in the netlist run are
therefore the board inputs, the floating SDRAM bus and the lanes before their
first edge, and whatever reaches the outputs from them.

Results
-------

The slang run passes over 80 us with the three plants caught
(``4 passed, 0 failed`` with the direct run as its known miss, 3 minutes).

The netlist run on the image of commit 5267056, the one placed for the
release, passes:
no control output is unknown over 80 us, and the three plants are caught
(``4 passed, 0 failed``). Icarus took 2,862 s and 5.5 GB to compile it and
867 s to run it. The images of commits 69ffb5c, dbe2d75, 1549960 and
5b01ec2 pass the same way (dbe2d75: compiled in 1,186 s, run in 485 s;
1549960: 1,702 s and 449 s; 5b01ec2: 1,526 s and 487 s, beside place and
route runs). Its first run, on the image of commit b33560d with the
``sim/ecp5`` models and the aliases kept, failed over 3 us: ``test[3:2]``
read X from 1.46 us to the end, while the test select was 0 and only inputs
that the select masks (the trace valid flags of the engines, themselves X)
were X. That is the indexed read above, and it is why the run uses the
select-tree models.
