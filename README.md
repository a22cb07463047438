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
| `formal/link/` | Murphi models, run by `make model` |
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
| `make synth`, `make pack` | full-image synthesis with the per-unit table, pack |
| `make pnr SEED=n [ROUTER=router2] [STAGE=place\|route] [PLACER=heap PLACER_DENSITY=d]` | one seed placed and routed with the floorplan, the routed crossing and pad checks, then its summary (outside CI) |
| `make pnr-seeds` | seeds 1 to 4 side by side in one table; passes when seed 1 and one other meet every clock with hold; `PNR_TIME_LIMIT` (5 h) stops a stuck seed (outside CI) |
| `make bitstream [SEED=n]` | packs the routed image of seed n with ecppack |
| `make coverage` | line coverage of the RTL by the top-level testbench, per file and unit (outside CI) |
| `make model` | the Murphi model checks (outside CI, about 7 minutes) |
| `make release` | from a clean checkout: lint, the CI suite, the full-length runs, coverage, the netlist smoke test, the four-state run, `make pnr-seeds` beside the simulations and the bitstream of seed 1; every stage reports |

Tools: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, Verilator 5.046,
Icarus Verilog 13, rumur from Debian for `make model`. Build outputs go to
`build/`.

## Status

Figures below come from the CI run named in the CI row and from the runs
that the records in `runs/` name. The RTL and synthesis flow are those of
commit dbe2d75, and the floorplan that of 1e38f7d. The routed image is that
of 69ffb5c with the regions of d59acbf, whose RTL differs from dbe2d75 only
in the USB data pins' enable flops: seed 3 meets every clock with no hold violation, every routed
crossing and usb_data[9]'s pad routes within their bounds and a bitstream
packed, and fails the USB enable path check on seven pins
(`runs/full/timing_mends.rst`). The release bar is not met (known issue 1).

| Item | State |
|---|---|
| Specification, interface description, review table | written; the link rules were revised after the Murphi models found four faults |
| C++ model and tool | built; `make -C model check` passes; a 1080p frame of 388,800 groups in about 1 s |
| Model tests written from the specification | 108 hand-worked cases pass; 14 planted model bugs all caught |
| Murphi link models | both pass within five minutes each (`make model`); planted rule faults are caught |
| Top level with every board port, PLLs, resets | built; 54 MHz core clock exactly, 240 MHz transmit, 125 MHz SDRAM with a 4.8 ns pin clock lag, USB clock deskewed by the fourth PLL; the USB bus and SDRAM registers sit in the I/O cells, except those of usb_data[9], whose pin has no configurable I/O logic and whose flops are held beside it |
| Pin and bank plan | every port pinned, checked against the Trellis database on every CI run |
| SRAM wrappers, clock-gate pass, carry map, per-unit report | built and tested; every memory lands in EBR; adders of five bits or more map onto carry chains that nextpnr does not pad (`make -C tests/carry check` proves the map) |
| RDOQ engine | bit-exact with the model (`make -C tests/engine check`, 70,898 checks); 48 MULT18X18D and 33 EBR; 21,182 LUT cells packed alone, 25,091 flip-flops; out of context 74.09 and 76.27 MHz on seeds 1 and 2 against 72 (52d82bc, `runs/engine-area.md`) |
| Main path end to end | the top-level testbench drives the real top level through the pads and matches the model exactly on every TU size, through bit errors, drops, sequence gaps, a flipped trailer flag, a table commit in flight, matched and skewed lanes, and a trace captured to SDRAM, read back over USB and replayed identically; in the clock stop, reset, 256-TU stall and stop-in-release cases every TU sent must leave exact, completed as damaged, named by a lost report or inside the downstream tag gap of a transmit reset, matched by tag within each upstream restart, which clock_stop, short_stop, stall_256, rx_stop_in_release (an upstream clock stop while an accepted block is released) and resets meet; a register scenario reads and writes the whole register map through the USB pins and times every acknowledge; test tiles of every TU size injected into each engine over the USB pins beside link traffic, with their trace replayed; a trace ring wrapped and a readback refused during capture; a trace readback cut by a USB reset and the next one answered; one candidate alone at the full link rate with its refused blocks reported lost and recovery after it; one candidate's 24 TUs of 32x32 in 256-word blocks back to back taken whole; short blocks right behind a long one admitted; the USB strobes and data enables inactive through the usb reset from six random power-up states, with clk_usb from power-up and starting only at the reset's release; trace HIGH_WATER at 0 after a board reset from four power-up states (30 of 30 pass; single_overflow_onset checks the first refusal of a lone candidate of 4x4 TUs against the specification's 128 us) |
| Realignment without host action | 68 us after a 20 us upstream clock stop, 269.5 us after a 0.5 us stop with the gearing two bits away, under the 1 ms of the specification; in the receive link testbench, alignment on the preamble marker at 68.45 us on all 32 seeds of two lane groups with their own data jitter of 120 ps peak to peak |
| Full-length runs | outside CI: 4x4 TUs at the full link rate, one 1080p luma frame (129,600 TUs) per candidate, every TU exact with inbound high-water marks of 34 and 39 words of 2,048 and outbound marks of 10 words of 1,024 (RTL of 5267056, 618 s); the refused-block wrap with 65,536 blocks refused in a row passes (RTL of 5267056, 9,598 s beside other runs; `runs/full-length.md`) |
| Unit timing out of context | engine 74.09 and 76.27 MHz against 72; receive link 168.41 and 154.85 MHz (3d75888) and transmit link 163.56 and 169.95 MHz against 160; trace clk_sdram 181.7 and 182.0, clk_core 132.0 and 130.6 MHz (69ffb5c); tile and level buffers 101.36 and 94.99, 83.70 and 77.33 MHz against 72 (`runs/`, unit documents) |
| Netlist smoke test | `make netlist-smoke` runs the top-level testbench around the synthesized image with project models of every cell; the image of dbe2d75 passes the clean (50 checks) and registers (2,038 checks, no acknowledge times, known issue 13) scenarios with every TU of both candidates exact, as did the image of 69ffb5c; the planted LUT fault in the transmit CRC failed it on the image of 5267056 (0 of 24 and 0 of 24 TUs exact) and was not run again; its first run found the buffers' signed row indexes (fixed in 8187c08) (`doc/netlist_test.rst`) |
| Four-state run | `make -C tests/fourstate check` (in CI): no control output of the top level is X or Z after its domain's reset over 80 us, with three planted faults caught; on a slang-elaborated copy of the RTL; `make -C tests/fourstate netlist-check` (outside CI) runs it on the synthesized image, which passes over 80 us with the three plants caught on the images of 69ffb5c and dbe2d75 (compiled in 1,186 s, run in 485 s on dbe2d75) (`doc/netlist_test.rst`) |
| Line coverage | 92.2% of the RTL's lines (4,319 of 4,683) by the top-level testbench on the RTL of 5267056 (`make coverage`), with the lines not reached listed by file and unit in its output; the tile buffers reach 79.8% and the engine 89.5% |
| Clock crossings | every crossing of the synthesized image classified by `make crossings` (31 groups, 0 failed; two gearing-reset waivers with their proofs in the link documents); in the routed image of 69ffb5c (seed 3) every synchronizer and handshake arc is within its bounds (1,693 arcs listed, 0 failed; worst synchronizer arc 4.71 ns against 8.33) and the skew between the routed bits of each of 34 synchronized Gray pointers and handshakes is at most 3.65 ns, against one source period |
| Synthesis and pack of the whole image | run in CI, flattened before mapping; 66,634 LUT equivalents before packing (the per-unit table prints in CI), 66,704 LUT cells after packing (79.8% of the device, against the specification's budget of 80%), 68,171 flip-flops (81.5%), 176 EBR (32 free, of which the quantization matrices need 30), 96 MULT18X18D, 121 I/O logic cells; every one of 77,876 index selects checked for sign (dbe2d75, `runs/full/timing_mends.rst`) |
| Place and route | the image of 69ffb5c (79.7%) routed on seed 3 (router1, 3,701 s of routing): clk_core 63.69 MHz against 54, rx_sclk 123.67 and tx_sclk 133.49 against 120, clk_sdram 140.86 against 125 and clk_usb 103.89 against 100, all met, no hold violation; the enable paths of usb_data[0] to [6] fail their 6.5 ns (7.94 ns at worst, known issue 6); seeds 2 and 6 routed and missed rx_sclk (109.54, 115.26 MHz) and seed 2 clk_sdram (118.12 MHz); bitstream of seed 3 packed by `make bitstream SEED=3`; the image of dbe2d75 routed only on seed 8, which missed clk_usb (85.56 MHz) and left no report (known issue 1) (`runs/full/timing_mends.rst`, placement picture `runs/full/timing_placement.png`); earlier images in `runs/full/mended_image.rst` (95d3bfe), `runs/full/product_image.rst` (55da490) and `runs/full/routed_image.rst` (5267056) |
| CI run | 9c29c5d: 27 passed, 0 failed, 10.3 minutes on this machine (`bash .ci/run` on a clean clone, empty HOME; the commits after it change only the README); 196d882: 27 passed, 0 failed, 11.7 minutes beside three place and route runs |
| Planted faults in CI | three drawn faults (two in RTL, one in the LPF), each caught |

## Known issues

1. No image meets the release bar of `make pnr-seeds`, which needs seed 1
   and one other seed to meet every check. Seed 3 of 69ffb5c meets every
   clock, hold, the crossing bounds and usb_data[9]'s pad routes, but fails
   the USB enable path check (known issue 6); seed 1 of that image was
   stopped while routing. Seeds 2 and 6 missed rx_sclk on an inbound
   FIFO's synchronized read pointer placed far from its logic, which the
   floorplan of 1e38f7d binds to the receive box. The image of dbe2d75,
   with those regions, has no signed-off seed: seeds 1 to 4 and 7 were
   stopped in strict legalisation after 23 to 37 minutes, seed 8 routed
   but missed clk_usb (85.56 MHz, known issue 17) and its report was lost
   to a post-route stop on a missing crossing list, and seeds 5 and 6 were
   stopped while routing (`runs/full/timing_mends.rst`).
2. Place and route time differs widely between seeds. In nextpnr's
   strict legalisation some seeds pass in minutes and others were still in
   it after 16 to 37 minutes and were stopped: six seeds of 69ffb5c with a
   box for each inbound FIFO and the receive box cut to rows 34 to 93, and
   seeds 1 to 4 and 7 of dbe2d75 with the regions of 1e38f7d. Which box
   holds the legalizer was not isolated. Routed seeds of 69ffb5c took 3,701
   to 5,706 s of router1. Router2 diverged on every earlier image, and its
   heat maps of the 88.8% image placed the densest congestion in the tile
   buffers' own logic (write steering with the ECC injection masks, SECDED
   decode, bank rotation), which was not restructured, so a release run
   needs several seeds started together and about two hours for the best.
3. Units above their estimates (95d3bfe, LUT equivalents of both
   instances in the image's unit report): engines 42,329 and 66 EBR
   against 30,000 and 8, tile buffers 6,963 against 3,000, level buffers
   4,919 against 2,400, receive link 4,654 against 2,500. The image is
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
   present pipeline does not give. No full-length run of a mixed-size
   1080p frame exists, and no release run (`make release`) has been made.
6. The output enables of the USB data and SDRAM data pins pass a LUT that
   nextpnr adds, because this flow gives a tristate pin no registered T
   input. The routed enable paths are summed after routing and checked
   against the turn-on and turn-off times less the whole t_out of the pin
   (`doc/io_budget.rst`). On seed 3 of 69ffb5c the SDRAM enables, which
   rise a cycle before WRITE, take at most 4.87 ns against 9.6 ns, and the
   enables of usb_data[0] to [6] fail: synthesis had merged the left and
   right pad groups' equal enables into one flop, whose path reached
   usb_data[3] in 7.94 ns against 6.5 ns. dbe2d75 gives each USB data pin
   an enable flop of its own (2.23 ns on the pin probe), whose paths on the
   full bus were not measured (known issue 1). The earlier T-path figures of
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
    build. The image leaves the 30 EBR that the change needs and 2 more.
12. The receive link misses its out-of-context aim of 160 MHz on seed 2
    (154.85 MHz, on a path from the block check through a carry chain into
    the register read select) and meets it on seed 1 (168.41 MHz), on the
    RTL of 3d75888; the image's target for rx_sclk is 120 MHz. The transmit link meets 160 MHz. The engine meets 72 MHz out of context at 74.09 and
    76.27 MHz, but a copy with two signals renamed mapped differently and
    routed at 69.42 MHz on seed 1, on the lane's J(0) register into the
    decision (`runs/engine-area.md`). Only header errors are read in bursts while waiting in the
    receive counter test; rule 4 and training events wait only in normal
    traffic.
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
    words is refused at that word.
17. Synthesis merges flops of equal inputs across units. The control part's
    and the three USB pad groups' registers of the feeder's load are one
    flop named after the right pad group, which the floorplan binds to the
    bottom right, so clk_usb's worst path on seed 3 of 69ffb5c runs from
    there to the near pad group at the top left (9.63 ns, 8.75 ns of it
    routing; 103.89 MHz). In dbe2d75 the pin enable flops are kept apart,
    but the groups' reset registers and the AND of reset and drive that
    loads them are merged, so seed 8 of that image missed clk_usb at 85.56
    MHz on a path from the control part at (20,19) through that AND at
    (96,88) to the left group's flops at (19,88). Keeping each group's
    arrival and reset registers and that AND apart is the step left. The SDRAM controller's enable flops
    are loaded from the plan of a write through four LUTs and one net to
    all 32 flops, the clk_sdram path of the routed seeds.
