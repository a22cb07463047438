# latite-rdoq

Rate-distortion optimized quantization (RDOQ) for an HEVC encoder, written
in SystemVerilog in ASIC style and built as a full image for an
LFE5U-85F-7BG554. Two 16-lane engines, one per candidate partition, sit
between a 16-lane 480 Mb/s LVDS receive link and a matching transmit link,
with tile and level buffers, speed bridges, trace capture to SDR SDRAM and
a USB FIFO host bridge. The bit-exact C++ model under `model/` is the
specification of every value that leaves the device.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | algorithm, link rules, table banks, resets, budgets, unit interfaces |
| `doc/interface.rst` | ports, register map, link and record formats, contention and ordering |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/pins.rst`, `doc/pin_table.rst` | pin and bank plan, every pin with its standard |
| `doc/clocks.rst`, `doc/io_budget.rst` | clock and reset plan, external interface budgets |
| `doc/model.rst`, `doc/model_tests.rst` | the model, its tool and file formats, its tests |
| `doc/link_check.rst` | Murphi models of the link protocol and the block checker |
| `doc/engine.rst`, `doc/rx_link.rst`, `doc/tx_link.rst`, `doc/bridge.rst`, `doc/buffers.rst`, `doc/trace.rst`, `doc/host.rst` | unit designs |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | RTL by unit, `rtl/mem` ASIC memory views, `rtl/mem/fpga` their DP16KD mapping |
| `sim/` | behavioural models of the ECP5 primitives and of the SDRAM, written for this project |
| `model/` | C++17 model library and the `rdoq_model` tool |
| `formal/link/` | Murphi models, run by `make model` |
| `flow/` | full-image, out-of-context and Yosys pass flows |
| `constraints/` | the LPF |
| `scripts/` | pin, crossing, document and planted-fault checks, CI driver |
| `tests/` | unit testbenches, the top-level testbench (`tests/top`), test inputs in `tests/cases` |

## Build and test

The test command is `make test`, which `.ci/run` calls after installing what
it needs. It builds the model, runs every testbench under `tests/` four at a
time, the planted-fault check, lint, the pin checks, synthesizes the whole
image with `synth_ecp5 -nowidelut` and packs it with nextpnr, and ends with
a line `N passed, N failed`. Tests listed in `.ci/known_misses` are reported
as known misses and do not fail the run.

| Target | Runs |
|---|---|
| `make test` | the CI suite |
| `make lint` | Verilator lint of the whole RTL |
| `make synth`, `make pack` | full-image synthesis with the per-unit table, pack |
| `make pnr SEED=n` | full place and route (outside CI) |
| `make model` | the Murphi model checks (outside CI, about 7 minutes) |
| `make release` | every full-size result from a clean checkout |

Tools: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, Verilator 5.046,
Icarus Verilog 13, rumur from Debian for `make model`. Build outputs go to
`build/`.

## Status

Figures below come from the CI runs of commits bbd456f and 7033464
(`bash .ci/run` on a clean clone, empty HOME), which synthesize to the same
image, unless a record in `runs/` names another.

| Item | State |
|---|---|
| Specification, interface description, review table | written; the link rules were revised after the Murphi models found four faults |
| C++ model and tool | built; `make -C model check` passes; a 1080p frame of 388,800 groups in about 1 s |
| Model tests written from the specification | 108 hand-worked cases pass; 14 planted model bugs all caught |
| Murphi link models | both pass within five minutes each (`make model`); planted rule faults are caught |
| Top level with every board port, PLLs, resets | built; 54 MHz core clock exactly, 240 MHz transmit, 125 MHz SDRAM with a 4.8 ns pin clock lag, USB clock deskewed by the fourth PLL; the USB bus and SDRAM registers sit in the I/O cells |
| Pin and bank plan | every port pinned, checked against the Trellis database on every CI run |
| SRAM wrappers, clock-gate pass, per-unit report | built and tested; every memory lands in EBR; an output-register option for block RAM reads |
| RDOQ engine | bit-exact with the model (`make -C tests/engine check`, 70,383 checks); 48 MULT18X18D; 25,070 LUT equivalents each in the image's unit report (24,490 synthesized alone, 25,152 flip-flops) and 33 EBR; out of context 77.36 and 68.02 MHz on seeds 1 and 2 against 72 (bbd456f, `runs/engine-area.md`) |
| Main path end to end | the top-level testbench drives the real top level through the pads and matches the model exactly on every TU size, through bit errors, drops, sequence gaps, a flipped trailer flag, a table commit in flight, a 256-TU stall, matched and skewed lanes, clock stops, a reset of each domain alone, and a trace captured to SDRAM, read back over USB and replayed identically (11 cases pass) |
| Realignment without host action | 68 us after a 20 us upstream clock stop, 269 us after a 0.5 us stop with the gearing two bits away, under the 1 ms of the specification |
| Unit timing out of context | engine 77.36 and 68.02 MHz against 72; receive link 160.15 and 168.10 MHz; transmit link 171.14 and 174.43 MHz; bridges, trace and buffers at their targets (`runs/`) |
| Clock crossings | every crossing of the synthesized image classified by `make crossings` (31 groups, 0 failed; two gearing-reset waivers with their proofs in the link documents); routed delay bounds not checked |
| Synthesis and pack of the whole image | run in CI; 75,688 LUT equivalents before packing (the per-unit table prints in CI), 81,169 LUT cells after packing (97% of the device), 67,780 flip-flops (81%), 184 EBR, 96 MULT18X18D; the image does not fit (see the known issues) |
| Place and route | rehearsed with stand-in engines (`runs/full/rehearsal.rst`, placement picture `runs/full/rehearsal_placement.png`); the product image cannot be placed until it fits |
| CI run | 7033464: 25 passed, 0 failed, 23 minutes on this machine (bbd456f had failed the gate-pass testbench, which Icarus could not elaborate after a memory wrapper change, fixed in 06ceb2d) |
| Planted faults in CI | three drawn faults (two in RTL, one in the LPF), each caught |


## Known issues

1. The image does not fit. The CI synthesis of bbd456f gives 75,688
   LUT equivalents against the device's 83,640 LUT4 and packs to
   81,169 LUT cells (97%) and 67,780 flip-flops. Packing adds 4 LUT
   cells for every carry chain (`runs/engine-area.md`). A rehearsal with
   stand-in engines (`runs/full/rehearsal.rst`) placed legally at 83% and
   failed legal placement at 94%. So no place and route, timing, hold or
   bitstream result exists for the product image. The two engines are
   50,139 of it against a plan of 30,000, after two area reductions
   (from 69,862). A lane is 875 LUT equivalents, and the further
   reductions found so far are small (`runs/engine-area.md`).
2. Units above their estimates: engine 25,070 LUT equivalents and
   33 EBR each against 15,000 and 4; tile buffers 3,189 against 1,500
   each; level buffers 2,567 against 1,200 each; receive link 4,413
   against 2,500; transmit link 2,202 against 2,000. The image holds
   184 of the device's 208 EBR, which leaves fewer than the 30 that the
   specification's sizing of the quantization-matrix change needs.
3. The engine meets its out-of-context target of 72 MHz on seed 1 at
   77.36 MHz and misses it on seed 2 at 68.02 MHz (bbd456f,
   `runs/engine-area.md`). Seed 2 fails inside lane 0, from the candidate
   cost through the decision compares into the select of J*, with 11.70 ns
   of its 14.70 ns in routing. The margin moves by several MHz from seed to
   seed and with small changes, because most of each critical path is
   routing between cells that the placer spreads over half the device.
4. The rehearsal of the full place and route (stand-in engines, seed 1)
   reached 56.07 MHz on clk_core against 54, 112.93 on rx_sclk and 111.47 on
   tx_sclk against 120, with the worst paths crossing units in one cycle:
   trace to host and back (core), receive link to bridge, bridge to
   transmit link. The bridge and transmit link now register every signal
   between them and the links, but the receive link's outputs to the
   bridge still leave a distributed RAM read, and the trace-to-host
   readback handshake is still combinational both ways. Neither was placed
   again. Router1 stalled in 3 of 6 rehearsal runs; router2 always finished
   but lost 8 to 22% of Fmax.
5. Hold: nextpnr 0.11.1 reports hold only when it finds a violation, with
   ideal clocks and without I/O timing; no rehearsal run reported one.
   Clock skew, the routed delay of every crossing and the routed skew of the
   gray pointers (second review case S1) are not checked.
6. A table commit stalls the engine's input for 195 cycles before the TU
   that takes the new tables, beyond the two idle cycles per TU of the
   specification. Commits are rare, but the figure is not met.
7. The output enables of the USB data and SDRAM data pins come from a LUT,
   because this flow gives a tristate pin no registered T input; the
   SDRAM turn-on path has a 6.6 ns limit. All I/O cell delays in
   `doc/io_budget.rst` are assumed figures, and the host bridge assumes the
   FT601 holds TXE_N high for at least two clock edges. The host FIFOs use
   a 36-bit block RAM read with the output register on a variable OCE,
   which rests on the project's DP16KD model and has not been tried on a
   device.
8. Not run: full-length runs in Verilator, line coverage, the smoke test on
   the synthesized netlist and the four-state Icarus run. The project's
   DELAYF model passes only one edge under Icarus, which the four-state run
   will hit.
9. A transmit reset flushes whole TUs from the outbound FIFOs, and the
    downstream board sees only a tag gap for them, with no lost report.
10. A single candidate running alone at the full link rate overflows its
    core-side path after about 210 us (specification, core-side rates).
    Balanced 1080p60 traffic is far inside the limit.
11. A TILE command sent before its engine is selected blocks every command
    behind it until a reset. Register reads that time out return 0 in the
    receive range and 0xBAD0_ADD5 in the transmit range. A receive
    register read takes 9 to 10 core cycles.
12. The Murphi block-checker model is cut to two TUs on candidate 0 and one
    on candidate 1 with one fault per run, and leaves out alignment loss.
    The refused-block sequence wrap needs a full-length run that has not
    been made. A run of refused blocks counts as missing more than once.
13. The per-position quantization matrices are sized in the specification
    but not built. The engine's cost paths are sized for the first
    release's weight of 256, and its lanes split the quantizer's shift
    between the scale and a four-way select that holds for scales below
    2^15, so that change must widen the costs, restore the full shifter
    and free EBR, as the specification's sizing now counts.
14. The receive link's counter test does not catch a read that ignores an
    event still waiting to be added to its counter, because such events are
    almost always added before a read arrives. `sram_1rw1r` is exercised
    only by the engine's FPGA-view run, not by `tests/mem`.
15. Repeated code found by a duplicate scan and not yet factored: the FPGA
    views of the three fused adders (`rtl/engine/fpga/rdoq_gated_add.sv`,
    `rdoq_flip_add.sv`, `rdoq_select_sub.sv`) repeat one carry-chain
    structure with different LUT tables, the receive register block repeats
    its event-collection registers, and the output tail of the speed bridge
    repeats its TU-completion tracking for its two port options.
