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
| `doc/floorplan.rst` | floorplan regions of the full image, their fill, congestion and the placement picture |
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
| `formal/link/`, `formal/rx_queue/` | Murphi models, run by `make model`; SymbiYosys proofs of the receive link's record queues, run in CI |
| `flow/` | full-image, out-of-context and Yosys pass flows |
| `constraints/` | the LPF |
| `scripts/` | pin, crossing, document and planted-fault checks, CI driver |
| `tests/` | unit testbenches, the top-level testbench (`tests/top`), test inputs in `tests/cases` |

## Build and test

The test command is `make test`, which `.ci/run` calls after installing what
it needs. It builds the model, runs every testbench under `tests/` four at a
time, the planted-fault check, lint, the pin checks, synthesizes the whole
image with `synth_ecp5 -nowidelut`, flattened before mapping (adders of
five bits or more on the project's carry chain map, `flow/yosys/carry_map.v`) and packs it with nextpnr, and ends with a
line `N passed, N failed`. Tests listed in `.ci/known_misses` are reported
as known misses and do not fail the run.

| Target | Runs |
|---|---|
| `make test` | the CI suite |
| `make lint` | Verilator lint of the whole RTL |
| `make synth`, `make pack` | full-image synthesis with the per-unit table, pack and the check against the specification's resource limits |
| `make pnr SEED=n [ROUTER=router2] [STAGE=place\|route] [PLACER=heap PLACER_DENSITY=d]` | one seed placed and routed with the floorplan, the routed crossing and pad checks, then its summary (outside CI) |
| `make pnr-seeds` | the committed seed (2) and seeds 1, 3 and 4 side by side in one table; passes when the committed seed and one other meet every check; `PNR_TIME_LIMIT` (5 h) stops a stuck seed (outside CI) |
| `make bitstream [SEED=n]` | packs the routed image of seed n with ecppack |
| `make coverage` | line coverage of the RTL by the top-level testbench, per file and unit (outside CI) |
| `make model` | the Murphi model checks (outside CI, about 7 minutes) |
| `make release` | from a clean checkout: lint, the CI suite, the full-length runs, coverage, the netlist smoke test, the four-state run, `make pnr-seeds` beside the simulations and the bitstream of the committed seed; every stage reports |

Tools: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, Verilator 5.046,
Icarus Verilog 13, SymbiYosys 0.68 with yices and ABC, rumur from Debian
for `make model`. Build outputs go to
`build/`.

## Status

Figures below come from the CI run named in the CI row and from the runs
that the records in `runs/` name. The RTL, synthesis flow and floorplan are
those of commit 5b01ec2 (5db8049 adds the utilization check). Seeds 2 and 3
of that image meet every clock with no hold violation, every routed
crossing, usb_data[9]'s pad routes and every bidirectional pin's enable
path within their bounds, so the release bar (the committed seed, 2, and
one other) is met, and the bitstream of seed 2 packs. The packed image
holds 66,878 LUT cells against the specification's limit of 66,900
(`runs/full/signoff_image.rst`). A release run (`make release`) of 60e49c3
rebuilt that image from a clean checkout in another folder and routed seeds
2 and 3 to the same bytes, and its bitstream matched (`runs/release.md`).

| Item | State |
|---|---|
| Specification, interface description, review table | written; the link rules were revised after the Murphi models found four faults |
| C++ model and tool | built; `make -C model check` passes; a 1080p frame of 388,800 groups in about 1 s |
| Model tests written from the specification | 108 hand-worked cases pass; 14 planted model bugs all caught |
| Murphi link models | both pass within five minutes each (`make model`); planted rule faults are caught |
| Record queue proof | `make -C formal/rx_queue check` (in CI, about 3 minutes): k-induction proves that no record push finds a receive link record queue full (at most 513 records held, at most 499 in its block RAM) and that records leave in push order, from the check side's store words, with five planted faults caught (receive link design, Record queue proof) |
| Top level with every board port, PLLs, resets | built; 54 MHz core clock exactly, 240 MHz transmit, 125 MHz SDRAM with a 4.8 ns pin clock lag, USB clock deskewed by the fourth PLL; the USB bus and SDRAM registers sit in the I/O cells, except those of usb_data[9], whose pin has no configurable I/O logic and whose flops are held beside it |
| Pin and bank plan | every port pinned, checked against the Trellis database on every CI run |
| SRAM wrappers, clock-gate pass, carry map, per-unit report | built and tested; every memory lands in EBR; adders of five bits or more map onto carry chains that nextpnr does not pad (`make -C tests/carry check` proves the map) |
| RDOQ engine | bit-exact with the model (`make -C tests/engine check`, 70,898 checks); 48 MULT18X18D and 33 EBR; 21,182 LUT cells packed alone, 25,091 flip-flops; out of context 74.09 and 76.27 MHz on seeds 1 and 2 against 72 (52d82bc, `runs/engine-area.md`) |
| Main path end to end | the top-level testbench drives the real top level through the pads and matches the model exactly on every TU size, through bit errors, drops, sequence gaps, a flipped trailer flag, a table commit in flight, matched and skewed lanes, and a trace captured to SDRAM, read back over USB and replayed identically; in the clock stop, reset, 256-TU stall and stop-in-release cases every TU sent must leave exact, completed as damaged, named by a lost report or inside the downstream tag gap of a transmit reset, matched by tag within each upstream restart, which clock_stop, short_stop, stall_256, rx_stop_in_release (an upstream clock stop while an accepted block is released) and resets meet; a register scenario reads and writes the whole register map through the USB pins and times every acknowledge; test tiles of every TU size injected into each engine over the USB pins beside link traffic, with their trace replayed; a trace ring wrapped and a readback refused during capture; a trace readback cut by a USB reset and the next one answered; one candidate alone at the full link rate with its refused blocks reported lost and recovery after it; one candidate's 24 TUs of 32x32 in 256-word blocks back to back taken whole; short blocks right behind a long one admitted; the USB strobes and data enables inactive through the usb reset from six random power-up states, with clk_usb from power-up and starting only at the reset's release; trace HIGH_WATER at 0 after a board reset from four power-up states; the first 100 TUs of each candidate of the model's mixed-size 1080p frame offered at the 1080p60 group rate, every result out within 225 us of its TU's offer (31 of 31 pass; single_overflow_onset checks the first refusal of a lone candidate of 4x4 TUs against the specification's 128 us) |
| Realignment without host action | 68 us after a 20 us upstream clock stop, 269.5 us after a 0.5 us stop with the gearing two bits away, under the 1 ms of the specification; in the receive link testbench, alignment on the preamble marker at 68.45 us on all 32 seeds of two lane groups with their own data jitter of 120 ps peak to peak |
| Full-length runs | outside CI: 4x4 TUs at the full link rate, one 1080p luma frame (129,600 TUs) per candidate, every TU exact with inbound high-water marks of 34 and 39 words of 2,048 and outbound marks of 10 words of 1,024 (RTL of 5b01ec2, 418 s in the release run of 60e49c3); the refused-block wrap with 65,536 blocks refused in a row passes (RTL of 5b01ec2, 4,726 s in the same run); the model's whole mixed-size 1080p 4:2:0 frame (194,400 groups per candidate, 5,010 and 79,602 TUs of every size) offered at the 1080p60 group rate passes in real time, every TU exact, no block refused, inbound high-water marks of 34 and 57 words and outbound marks of 249 and 235, the last result out 6.5 us after the 16,666.7 us frame period against a bound of 225 us (`make -C tests/top full-length-frame`, RTL of 5b01ec2, 771 s; `runs/full-length.md`) |
| Unit timing out of context | engine 74.09 and 76.27 MHz against 72; receive link 168.89 and 172.65 MHz (1549960) and transmit link 163.56 and 169.95 MHz against 160; trace clk_sdram 181.7 and 182.0, clk_core 132.0 and 130.6 MHz (69ffb5c); tile and level buffers 101.36 and 94.99, 83.70 and 77.33 MHz against 72 (`runs/`, unit documents) |
| Netlist smoke test | `make netlist-smoke` runs the top-level testbench around the synthesized image with project models of every cell; the image of 5b01ec2 passes the clean (50 checks) and registers (2,038 checks, no acknowledge times, known issue 13) scenarios with every TU of both candidates exact, as did the images of 69ffb5c, dbe2d75 and 1549960; the planted LUT fault in the transmit CRC failed it on the image of 5267056 (0 of 24 and 0 of 24 TUs exact) and was not run again; its first run found the buffers' signed row indexes (fixed in 8187c08) (`doc/netlist_test.rst`) |
| Four-state run | `make -C tests/fourstate check` (in CI): no control output of the top level is X or Z after its domain's reset over 80 us, with three planted faults caught; on a slang-elaborated copy of the RTL; `make -C tests/fourstate netlist-check` (outside CI) runs it on the synthesized image, which passes over 80 us with the three plants caught on the images of 69ffb5c, dbe2d75, 1549960 and 5b01ec2 (compiled in 1,526 s, run in 487 s on 5b01ec2 beside place and route runs) (`doc/netlist_test.rst`) |
| Line coverage | 92.3% of the RTL's lines (4,399 of 4,765) by the top-level testbench on the RTL of 5b01ec2 (`make coverage` in the release run of 60e49c3), with the lines not reached listed by file and unit in its output; the tile buffers reach 79.8% and the engine 89.8% |
| Clock crossings | every crossing of the synthesized image classified by `make crossings` (31 groups, 0 failed; two gearing-reset waivers with their proofs in the link documents); in the routed image of 5b01ec2 (seeds 2 and 3) every synchronizer and handshake arc is within its bounds (2,021 arcs listed, 0 failed) and the skew between the routed bits of each of 34 synchronized Gray pointers and handshakes is at most 5.64 ns (seed 2, against 18.52) and 2.60 ns (seed 3), against one source period |
| Synthesis and pack of the whole image | run in CI, flattened before mapping; 66,876 LUT equivalents before packing (the per-unit table prints in CI), 66,878 LUT cells after packing (80.0% of the device, under the specification's limit of 66,900, which `make pack` checks), 68,256 flip-flops, 178 EBR (the 30 free are those the quantization matrices need), 96 MULT18X18D, 121 I/O logic cells; every one of 78,635 index selects checked for sign; the USB pad groups checked for shared flops and every bidirectional pin for a T input driven by a flop of its own (5b01ec2) |
| Place and route | the image of 5b01ec2 (66,878 LUT cells) on eleven seeds (router1, `runs/full/signoff_image.rst`): seed 2 (7,417 s of routing) reaches clk_core 57.79 MHz against 54, rx_sclk 137.29 and tx_sclk 146.41 against 120, clk_sdram 135.69 against 125 and clk_usb 119.22 against 100, and seed 3 (10,447 s) 59.30, 135.10, 123.20, 148.68 and 118.88 MHz, all met, with no hold violation, 2,021 crossing arcs and 34 synchronized buses within their bounds, usb_data[9]'s pad routes met and enable paths at most 3.76 ns (usb_data), 1.61 ns (usb_be) and 3.39 ns (sdram_dq) against 6.5, 6.5 and 9.6 on seed 2; bitstream of seed 2 packed by `make bitstream` (not committed, not loaded); seeds 1, 6, 7, 9, 10 and 11 did not finish routing and seeds 4, 5 and 8 were stopped in strict legalisation (known issue 2). The image of 1549960, whose 68 tristate enables passed nextpnr's inverter LUTs, met every check on seeds 4 and 5 and missed tx_sclk on seed 6. Placement picture `runs/full/signoff_placement.png` (seed 2 of 5b01ec2); earlier images in `runs/full/timing_mends.rst` (69ffb5c, dbe2d75), `runs/full/mended_image.rst` (95d3bfe), `runs/full/product_image.rst` (55da490) and `runs/full/routed_image.rst` (5267056) |
| CI run | 78cefe3: 28 passed, 0 failed, 15.7 minutes on this machine alone (`bash .ci/run` on a clean clone, empty HOME; the commit after it changes only this README); 80c8480: 27 passed, 0 failed, 13.7 minutes, with BUILD and MODEL_BUILD set in the environment and nothing written to them |
| Planted faults in CI | three drawn faults (two in RTL, one in the LPF), each caught |

## Known issues

1. The committed seed was set to 2 after the runs of 5b01ec2, as the first
   of its seeds to meet every check; seed 1, committed before, did not
   finish routing within 220 minutes. Two of eleven seeds of that image
   routed, and each change of the RTL or the floorplan moves placement, so
   the next image may need as many seeds again and a new committed seed
   (`runs/full/signoff_image.rst`).
2. Place and route time differs widely between seeds. In nextpnr's
   strict legalisation some seeds pass in minutes and others take most of
   an hour or more: seeds 4, 5 and 8 of 5b01ec2 and seeds 2 and 8 of
   1549960 were stopped in it after 79 and 80 minutes, while the other
   seeds passed it within about 20 minutes; five of eight seeds of dbe2d75
   were stopped in it after 23 to 37 minutes. In the release run seed 4 of
   5b01ec2 left it after about 170 minutes and seed 2 after about 30, beside
   other runs. What holds the legalizer was not isolated (stack samples of
   the stripped nextpnr binary named no function); the regions bind few cells (42,678 of the image's cells
   are left to the placer). Routed seeds took 7,417 and 10,447 s of router1
   on 5b01ec2 and 3,434 to 11,013 s on 1549960, and the others were
   stopped with 34,000 to 155,000 arcs still to route.
   Router2 diverged on every earlier image, and its heat maps of the 88.8%
   image placed the densest congestion in the tile buffers' own logic
   (write steering with the ECC injection masks, SECDED decode, bank
   rotation), which was not restructured, so a release run needs several
   seeds started together and two to three hours for the best.
3. Units above their estimates (95d3bfe, LUT equivalents of both
   instances in the image's unit report): engines 42,329 and 66 EBR
   against 30,000 and 8, tile buffers 6,963 against 3,000, level buffers
   4,919 against 2,400, receive link 4,654 against 2,500 (4,735 in the
   image of 1549960, with its record queues). The image is
   flattened before mapping and the report counts a cell under the unit
   whose instance path begins its name, which Yosys takes from the net the
   cell drives, so cells on nets between two units can count in either (the
   bridges read 1,818 and the tile buffers 6,963, against 2,914 and 6,747
   in the module-by-module count of 86116d0). The receive link missed its
   own aim of 1,200 fewer LUT cells with 356 (`runs/rx-link-ooc.md`), and
   the buffers and bridges theirs of 1,500 with 440 (`runs/buffers-area.md`).
4. Hold: nextpnr 0.11.1 prints its count of hold violations only when it is
   not zero, so `scripts/pnr_summary.py` reads every timing section of the
   log and fails a missing or unparsed one; it fails on a pin-probe log with
   a hold violation written in (`make -C tests/pins check`). No hold
   violation has been seen from nextpnr itself, and in a probe whose capture
   clock arrived 3.48 ns late through 16 LUTs against a 1.05 ns data path it
   reported none, so its hold check may miss skew on derived clocks. It does
   not time I/O. The clocks that drive only PLL, edge clock and I/O cells
   (osc_25m, rx_clk and the 240 MHz rx_eclk, clk_tx_pll and tx_eclk,
   clk_sdram_shift, usb_clk) have no register path that nextpnr times, and
   rest on `doc/io_budget.rst`. The Gray pointer skew bound uses the routed
   data arrivals only, without the clock tree's skew at either end.
5. A table commit stalls the engine's input for 195 cycles before the TU
   that takes the new tables, beyond the two idle cycles per TU of the
   specification. Commits are rare, but the figure is not met. The lanes'
   rate files are read on both ports of their block RAMs in every cycle,
   so a second bank written in the background needs a free port that the
   present pipeline does not give. The release run of 60e49c3 met the
   release bar and passed every stage but two, coverage and the netlist
   smoke test, which failed on their build folder before running and passed
   when run by hand on the same checkout (`runs/release.md`). The release
   script with that mend and the whole-frame run has not been run whole.
6. The output enables of the USB and SDRAM data pins are release flops in
   the fabric, each on its pin's T input with no LUT between, because no
   SDR tristate register of the I/O cells is open to this flow. The routed
   enable paths are summed after routing and checked against the turn-on
   and turn-off times less the whole t_out of the pin
   (`doc/io_budget.rst`). On seed 2 of 5b01ec2 the USB paths take at most
   3.76 ns against 6.5 ns (usb_data[30]) and the SDRAM paths, whose release
   flops clear a cycle before WRITE, at most 3.39 ns against 9.6 ns. The
   SDRAM release flops are loaded from the plan of a write through LUTs and
   one net to all 32 flops, and clk_sdram's worst path ends at one of them.
   The earlier T-path figures of
   `runs/full/mended_image.rst` were arrival times, not route delays. The
   SDRAM model flags a bus driven from both sides only in the trace
   testbench; the top-level testbench's SDRAM model does not. All I/O cell
   delays in
   `doc/io_budget.rst` are assumed figures, and the host bridge assumes the
   FT601 holds TXE_N high for at least two clock edges. A refused USB word
   is sampled again six edges after its refusal. The host FIFOs use a
   36-bit block RAM read with the output register on a variable OCE, which
   rests on the project's DP16KD model and has not been tried on a device.
7. The level buffer's ready depends on the offered beat's commit flag in
   the cycle after a commit, which lets a 4x4 TU pass in three cycles. The
   engine's queue now offers its beat from a head register and fetches
   from its RAM by registers alone, so that path runs from the head
   register through the level buffer's ready into the engine's head and
   next registers and the queue count, and reaches no RAM enable. The host
   bridge's command ready now depends on the command word at the head of
   its FIFO (a TRACE command or a trace register write waits while a cut
   readback is dropped). The four-state run uses a copy
   of the RTL elaborated by slang and written as plain Verilog, because
   Icarus 13 cannot compile the RTL source (array-valued localparams,
   functions returning unpacked arrays); the direct run is a listed miss.
   The netlist smoke test is not run in CI (its testbench build took 1,473 s
   on the image of dbe2d75). Line
   coverage counts no continuous assignment, and counts the 174 lines of
   functions that only build constants as never reached.
8. A transmit reset flushes whole TUs from the outbound FIFOs, and the
   downstream board sees only a tag gap for them, with no lost report.
9. A TILE command sent before its engine is selected is refused and its
    words are dropped, so the host must set the select and send it again.
    Register reads that time out return 0 in the
    receive range and 0xBAD0_ADD5 in the transmit range. A receive
    register read takes 9 to 11 core cycles and a CONTROL write 8 to 9. A
    USB reset during a trace readback is absorbed by the host bridge, which
    takes the rest of the readback and drops it (up to 1.21 ms), holding
    TRACE commands and trace register writes, with every command behind
    them, meanwhile; the 64-cycle wait for the trace's present flag after
    the drop rests on an argued bound and the host unit test. The
    top-level case makes that USB reset by stopping the USB clock, because
    a DOMAIN_RESET write is not parsed while a TRACE reply is being sent.
    Test tiles carry the tags that the host gives them, and the downstream
    receiver reports tag gaps where a run of injected tiles begins and
    ends. The injection select can be changed safely only while that
    candidate's link traffic is idle, because the host cannot see TU
    boundaries on the link; the inject case keeps to that by its pacing.
10. The Murphi block-checker model is cut to two TUs on candidate 0 and one
    on candidate 1 with one fault per run, and leaves out alignment loss.
    The refused-block sequence wrap passes at full length, with 65,536
    blocks refused in a row (`make -C tests/rx_link full-length`, 2 h 40
    min on the RTL of 5267056). A run of refused blocks counts as missing more than once, and in
    that run candidate 0 reported 30,472 lost TUs against about 556,000 in
    its refused blocks. Lost reports name a TU by its 16-bit tag and the
    model counts the same way; whether that count is what a user needs was
    not looked into.
11. The per-position quantization matrices are sized in the specification
    but not built. The engine's cost paths are sized for the first
    release's weight of 256, and its lanes split the quantizer's shift
    between the scale and a four-way select that holds for scales below
    2^15, so that change must widen the costs, restore the full shifter
    and the saturations of u and lmax (about 14 LUTs a lane), which the
    first release's scales never reach and which its lanes no longer
    build. The image leaves exactly the 30 EBR that the change needs.
12. The engine meets 72 MHz out of context at 74.09 and 76.27 MHz, but a
    copy with two signals renamed mapped differently and routed at 69.42
    MHz on seed 1, on the lane's J(0) register into the decision
    (`runs/engine-area.md`). Only header errors are read in bursts while
    waiting in the receive counter test; rule 4 and training events wait
    only in normal traffic. The receive link meets 160 MHz out of context
    on eight seeds, the worst at 161.86 MHz (`runs/rx-link-ooc.md`). The
    proof of its record queues assumes that a store-side reset holds the
    framing side in reset, which the clock monitor gives today but no check
    guards, joins its release-side and check-side halves by an argument
    that no tool checks, uses the ASIC view of the block RAMs and proves no
    progress.
13. The synthesized image is mapped flat, so the netlist smoke test has no
    net for the register bus's valid and acknowledge and checks no
    acknowledge time on the netlist, and the netlist four-state run
    (`make -C tests/fourstate netlist-check`) took Icarus 1,186 s to
    compile and 485 s to run on the image of dbe2d75. The project's LUT4 and CCU2C models give X
    on any X input; the four-state netlist run uses select-tree models of
    its own that do not.
14. Every crossing FIFO registers its synchronized Gray pointers once more
    before its compares, so a FIFO reopens one cycle later after a reset,
    and the outbound high-water mark reads about 10 words where it read 5
    to 7. The outbound FIFO holds 1,024 words on the transmit link's bound
    of three blocks ahead of a waiting slot, which no test drives to its
    limit. The engine's per-TU values rest on the two idle slots after every
    TU, which two assertions check.
15. If the receive clock stops and never returns, the stored words and a
    TU partly delivered to an engine wait until a core reset, with no flag
    meanwhile. An rx reset keeps the expected sequence numbers and epochs,
    so an upstream that restarts a multiple of eight times while the link
    retrains, with every block that carries its restart lost, shows a
    sequence gap rather than a tag restart, because the epoch has three
    bits. The Murphi model leaves out a receiver reset.
16. Test weaknesses: a top-level known miss is matched on the scenario's
    name, so a listed case hides any other failure of that case; the
    tolerant cases' accounting and the power-up cases are compiled out of
    the netlist build; the power-up cases force one edge on each domain
    reset at time 0, because Verilator applies an asynchronous reset only
    at an edge, and data lines are checked at their drive flops, not at the
    pins. The receive training's 963 us worst case holds by derivation
    without jitter; with the I/O budget's 200 ps of data jitter and bursts
    only it rests on the group_jitter case (32 seeds, 120 ps peak to peak).
    The lane model has no IDDRX2F setup and hold
    window and no clock jitter. The block store's overrun check is one to
    two words conservative, so a block that exactly fills its last free
    words is refused at that word. The 1080p frame run offers its TUs at a
    constant group rate in the model's order (the luma plane, then both
    chroma planes), not in CTU bursts with their chroma, on one seed, with
    no fault, table commit or trace capture meanwhile; its 225 us bound
    comes from buffer depths and is loose, and its CI length carries only
    luma TUs, 32x32 on candidate 0.
17. The image of 5b01ec2 packs into 66,878 LUT cells, 22 under the
    specification's limit of 66,900 for the first release, after the 68
    inverter LUTs that nextpnr put on the tristate enables were removed
    (1549960 packed into 66,903). Yosys's flat mapping moves by tens of
    cells for unrelated changes (43 more LUT4 elsewhere with this one), and
    units whose RTL did not change moved by up to 230 cells between
    syntheses, so any RTL change can cross the limit, which `make pack`
    then fails.
