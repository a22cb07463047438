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

Figures below come from commit 30dacd8 and the CI run of that
commit (`bash .ci/run` on a clean clone, empty HOME), unless a record in
`runs/` names another.

| Item | State |
|---|---|
| Specification, interface description, review table | written; the link rules were revised after the Murphi models found four faults |
| C++ model and tool | built; `make -C model check` 79 passed; a 1080p frame of 388,800 groups in about 1 s |
| Model tests written from the specification | 108 hand-worked cases pass; 14 planted model bugs all caught |
| Murphi link models | both pass within five minutes each (`make model`); planted rule faults are caught |
| Top level with every board port, PLLs, resets | built; 54 MHz core clock exactly, 240 MHz transmit, 125 MHz SDRAM with a 4.8 ns pin clock lag, USB clock deskewed by the fourth PLL |
| Pin and bank plan | every port pinned, checked against the Trellis database on every CI run |
| SRAM wrappers, clock-gate pass, per-unit report | built and tested; every memory lands in EBR |
| Main path end to end | the top-level testbench drives the real top level through the pads and matches the model exactly on every TU size, through bit errors, drops, sequence gaps, a flipped trailer flag, a table commit in flight, a 256-TU stall, matched and skewed lanes, clock stops and a reset of each domain alone (10 cases pass; the trace case is a listed miss) |
| Realignment without host action | 68 us after a 20 us upstream clock stop, 269 us after a 0.5 us stop with the gearing two bits away, under the 1 ms of the specification |
| Synthesis and pack of the whole image | run in CI (synthesis 1,105 s); after packing 109,315 LUT cells (130% of the device), 61,767 flip-flops (73%), 121 EBR, 96 MULT18X18D; the image does not fit (see the known issues) |
| CI run | 24 passed, 0 failed, one known miss (`.ci/known_misses`), about 23 minutes on this machine |
| Planted faults in CI | three drawn faults (two in RTL, one in the LPF), each caught |
| Place and route of the full image | not possible yet, the image is 1.6 times the device |


## Known issues

1. The image does not fit. The first full image needed 136,369 LUT cells
   and 107,585 flip-flops against 83,640 of each
   (`runs/full/first_full_image.rst`). After the engine's first area
   reduction the CI run of 30dacd8 packs to 109,315 LUT cells (130%) and
   61,767 flip-flops (73%), with the two engines at 69,862 LUT equivalents
   against a plan of 30,000.
   No place and route, timing, hold or bitstream result exists for the
   image, and the floorplan is untested. The reduction of the engine under
   way is recorded in `runs/engine-area.md`.
2. The engine misses its out-of-context target: 64.19 MHz at best against
   72 MHz after the area reduction (`runs/engine-area.md`), with most of
   each critical path in routing because one engine spreads over half the
   device (`runs/engine-ooc.md`, `runs/engine-placement.md`). The engine is
   34,229 LUT equivalents and 22,076 flip-flops against a plan of 15,000
   LUTs, and its sixteen lanes alone are 22,384, so the lane structure
   itself must change to reach the plan.
3. A table commit stalls the engine's input for 195 cycles before the TU
   that takes the new tables, beyond the two idle cycles per TU of the
   specification. Commits are rare, but the figure is not met.
4. Unit timing out of context: the receive link reaches 134.9 and
   140.9 MHz against 160 MHz (`runs/rx-link-ooc.md`), the transmit link
   148 MHz against 160 MHz, the trace unit's SDRAM side 124 MHz against
   167 MHz. Each runs at its operating clock with margin out of context.
5. Units above their estimates: receive link 7,650 LUTs against 2,500,
   tile buffers 4,200 against 1,500 each, level buffers 3,200 against
   1,200 each, the trace unit 9 EBR against 8.
6. The structural clock-crossing check (`make crossings`) lists every
   crossing of the synthesized image and reports 11 groups that are not
   two-flop synchronizers, gray pointers or FIFO memories: register-bus
   handshakes into the rx and tx domains, the trace status snapshot and
   FIFO storage held in flip-flops. Each needs a waiver with its proof or
   a fix. The routed delay and gray-pointer skew bounds (second review
   case S1) are not checked, since no routed image exists. This step is a
   listed known miss in CI.
7. The top-level trace case captures 5,100 records and reads 10,200 words
   back through the USB bridge, but every word reads as zero, so the
   replay of a captured trace (review findings R3 and R7 at the top level)
   fails. It is a listed known miss of the top-level testbench. The trace
   unit's own testbench passes capture, wrap, stop, refused readback and
   readback.
8. Not run: full-length runs in Verilator, line coverage, the smoke test on
   the synthesized netlist and the four-state Icarus run. The project's
   DELAYF model passes only one edge under Icarus, which the four-state run
   will hit.
9. The I/O budgets in `doc/io_budget.rst` rest on assumed device, FT601
    and SDRAM figures. The USB input setup margin is 0.3 ns at the assumed
    pad delay, and the host bridge assumes the FT601 holds TXE_N high for
    at least two clock edges.
10. A transmit reset flushes whole TUs from the outbound FIFOs, and the
    downstream board sees only a tag gap for them, with no lost report.
11. A single candidate running alone at the full link rate overflows its
    core-side path after about 210 us (specification, core-side rates).
    Balanced 1080p60 traffic is far inside the limit.
12. A TILE command sent before its engine is selected blocks every command
    behind it until a reset. Register reads that time out return 0 in the
    receive range and 0xBAD0_ADD5 in the transmit range.
13. The Murphi block-checker model is cut to two TUs on candidate 0 and one
    on candidate 1 with one fault per run, and leaves out alignment loss.
    The refused-block sequence wrap needs a full-length run that has not
    been made. A run of refused blocks counts as missing more than once.
14. The per-position quantization matrices are sized in the specification
    (about 1,300 LUTs and 15 EBR per engine) but not built. The engine's
    cost paths are now sized for the first release's weight of 256, so the
    change must also widen them back to the specification's widths, and its
    size must be rechecked once the engine is near its plan.
