# Speed bridge area, host FIFOs, transmit register path and crossings

The image does not fit, and the structural crossing check reported eleven failing groups. This record covers the speed bridges, the host bridge's crossing FIFOs, the transmit link's register path and timing, and the check itself. Unit figures come from `synth_ecp5 -nowidelut` of the unit alone, and out-of-context timing from `make -C tests/bridge timing` and `make -C tests/tx_link timing` (nextpnr-ecp5 `--out-of-context`, heap placer, seeds 1 and 2). "Before" is commit e759e6b, "after" the working tree that this record describes.

## Speed bridge

Each module was synthesized alone and then flattened, which is how the full image is built and counted. The LUT equivalent counts LUT4 once, CCU2C twice and TRELLIS_DPR16X4 six times, as the unit report does. Of 2,073 LUT equivalents per bridge, the four-entry read queues of the four banks took 432 (72 TRELLIS_DPR16X4), the lane rotations and the zero filler of the read side sat in different modules and took two LUT levels per bit (about 360 LUTs), every pointer had two incrementers, and each FIFO formed the fill level of both sides although only the core side is read.

Each bank now keeps the word it has read in the block RAM output latch, which holds its value while no read is issued, and moves it into the capture register when that is free. Two words per bank need no queue. A two-lane reader sees its pop in the same cycle and still takes one word per cycle per bank. The one-lane reader on tx_sclk takes the banks in turn, so each bank sees its pop a cycle late and the reader's ready stays off the block RAM enable. The FIFO's read data can be forced to zero by the tail, so rotation and filler share one LUT per bit, the write side takes lane 1 alone so the outbound writer no longer shifts a kept word, one incrementer serves each pointer, and the unused level of each FIFO is left out. The testbench now also requires two words per core cycle inbound and one per tx cycle outbound from full FIFOs, and a planted late pop must fail it.

| Speed bridge, one | Before | After |
|---|---|---|
| LUT4 | 1,285 | 916 |
| CCU2C | 178 | 137 |
| TRELLIS_DPR16X4 | 72 | 0 |
| TRELLIS_FF | 1,326 | 1,378 |
| DP16KD | 16 | 16 |
| LUT equivalents | 2,073 | 1,190 |
| same, per module before flattening (unit report) | 2,227 | 1,218 |

```
seed 1: Info: Max frequency for clock   'rx_clk': 197.47 MHz (PASS at 160.00 MHz)
seed 1: Info: Max frequency for clock   'tx_clk': 161.79 MHz (PASS at 160.00 MHz)
seed 1: Info: Max frequency for clock 'core_clk': 139.59 MHz (PASS at 72.00 MHz)
seed 2: Info: Max frequency for clock   'rx_clk': 202.51 MHz (PASS at 160.00 MHz)
seed 2: Info: Max frequency for clock   'tx_clk': 164.53 MHz (PASS at 160.00 MHz)
seed 2: Info: Max frequency for clock 'core_clk': 135.80 MHz (PASS at 72.00 MHz)
```

Before, the same run gave 199.6, 162.9 and 122.0 MHz on seed 1 and 172.5, 164.6 and 124.5 MHz on seed 2. In the unit report of the full image the two bridges count 2,476 LUT equivalents, against 4,374 in the earlier full run, the transmit link 2,062 against 1,940 (an older framer) and the host bridge 1,015 as before. tx_clk is still limited by the block RAM clock-to-output into the capture register, with 0.2 to 0.4 ns to spare.

## Host FIFOs

The host's command and response FIFOs (`rdoq_cdc_fifo`, reset by the AND of both domain resets) are replaced by `cdc_fifo` with one lane a side, one bank and one EBR each, so they take the bridge's flush handshake. `rdoq_cdc_fifo.sv` is removed, since the trace unit's readback FIFO no longer uses it. The USB state machine and the command parser are held while either FIFO is closed in their domain, and the parser takes a command word only while it runs. The fill that the USB side uses for its 8-word slack is now registered, a cycle late. A new testbench case fills the command FIFO behind a stalled tile buffer and loses no word with a slack of 4 or more (3 loses words), and a core reset in mid-stream is followed by a READ that must be answered.

| Host bridge | Before | After |
|---|---|---|
| LUT4 | 810 | 826 |
| CCU2C | 97 | 92 |
| TRELLIS_FF | 911 | 1,062 |
| DP16KD | 2 | 2 |

The reported "memory_data -> held" groups were not flops read across domains. Each host FIFO was one DP16KD in 36-bit mode, whose port B read returns its lower half on the DOA pins, and the check took every DOA pin for a port A (write clock) output and every DIB pin for a port B input. The check now gives those pins the clock of their port.

## Transmit register path

`rdoq_tx_regs` moved write flag, address and data into tx_sclk on a level request and read them there combinationally while the request was high, and returned the read data the same way, so the check saw the buses feed close_idle, the read multiplexer and rb_rdata through logic. The path is now a toggle handshake. The core side loads a request register set only while no request is outstanding and inverts the request toggle in the same edge. The tx side loads its own copies in the first cycle after the synchronized toggle changes, makes the access from them a cycle later and returns an answer register and an answer toggle, which the core side captures the same way. Both toggles are cleared only by `cdc_reset_handshake`, so a reset of one domain cannot look like a request or an answer. The testbench checks every capture against the value held when its toggle left, and a planted fault that loads the request registers a cycle after the toggle must fail it. The transmit link document (registers, register handshake) gives the stability argument for each bus.

## Transmit link timing

The limiting path at 149.7 and 153.2 MHz went from the head of the block pipeline through the block start condition (five chained small sums) into the head load and its enables. With that registered, the next runs ended on paths from the fill counters through the idle compare (a 16-bit carry chain) and the zero and full compares into the slot close and cand_ready, and from the slot flags through the block choice into the header fields. The start condition and the trailer count are now registered from the counts of the next cycle with the head load applied last, the idle compare is against a registered CLOSE_IDLE less one, fill_count == 0, == 255 and fill_first == NO_FIRST are flags, cand_ready is a register loaded from the next fill slot, and the block choice works from a registered copy of the send slots. The test's model check now skips offered words that precede the first sot after the reset, the tail of a TU that the reset cut, which the new cycle timing offered on candidate 1 and no receiver can complete.

| rdoq_tx_control | Before | After |
|---|---|---|
| LUT4 | 1,520 | 1,491 |
| CCU2C | 165 | 173 |
| TRELLIS_DPR16X4 | 25 | 25 |
| TRELLIS_FF | 1,318 | 1,453 |
| DP16KD | 4 | 4 |
| tx_sclk, heap placer, seed 1 | 149.70 MHz | 165.54 MHz |
| tx_sclk, heap placer, seed 2 | 153.16 MHz | 153.87 MHz |
| tx_sclk, static placer, seed 1 | 137.78 MHz | 155.57 MHz |
| tx_sclk, static placer, seed 2 | 137.02 MHz | 160.46 MHz |
| core_clk, heap placer, seeds 1 and 2 | 200.1, 204.3 MHz | 207.0, 182.0 MHz |

"Before" for the transmit link is e759e6b with the restart epoch declared ahead of its first use, because that commit's framer does not elaborate in `read_slang` without `--allow-use-before-declare` and `make -C tests/tx_link timing` stopped there. The whole link (`rdoq_tx_link` with the gearing, built per module and flattened as the unit report does) went from 1,544 LUT4, 168 CCU2C, 25 TRELLIS_DPR16X4 and 1,327 flops to 1,556, 176, 25 and 1,462, that is from 2,030 to 2,058 LUT equivalents.

```
seed 2: ERROR: Max frequency for clock  'tx_sclk': 153.87 MHz (FAIL at 160.00 MHz)
clk-to-q  5.05  5.05 Source u_framer.g_cand[0].u_buffer.g_tile[0].tile.tile.DOB7
routing  1.45  6.50 Net u_framer.read_data[89] (58,22) -> (58,7)
```

Every failing run after the changes ends on the block RAM clock-to-output into the capture register. A second register per candidate between the capture register and the candidate select was tried and dropped: it did not pull the capture flops towards the EBR row (154.06 and 164.55 MHz with the heap placer, 161.60 and 158.63 MHz with the static placer, with the same path limiting) and cost 195 flops. A trial outside the tree with REGMODE OUTREG on both ports of the 36-bit read tiles, and the capture register dropped, reached the target on all four runs:

```
heap1: Max frequency for clock  'tx_sclk': 180.25 MHz (PASS at 160.00 MHz)
heap2: Max frequency for clock  'tx_sclk': 161.73 MHz (PASS at 160.00 MHz)
static1: Max frequency for clock  'tx_sclk': 172.21 MHz (PASS at 160.00 MHz)
static2: Max frequency for clock  'tx_sclk': 171.82 MHz (PASS at 160.00 MHz)
```

With REGMODE OUTREG on port B alone nextpnr still timed DOA at 4.85 ns (127 to 135 MHz), so the 36-bit read mode needs both. The memory wrapper offers neither a second read cycle nor the register, and the wrapper is not part of this work.

## Crossing check

The check misclassified the 36-bit block RAMs (see the host FIFOs), and it had no class for a handshake. It now gives DOA and DIB the clock of their port in 36-bit mode, lists every block RAM whose ports sit in two domains as a FIFO memory, and classifies a handshake when a flop with an enable samples the source flop with no logic between, the enable is formed in the sink domain from a synchronizer chain (two or more enable-less flops in a row) fed from the source domain, and the source flop has an enable of its own. A flop with an enable no longer counts as a synchronizer stage. `make -C tests/crossings check` synthesizes `tests/cases/crossings/handshake.v` with a toggle handshake and a 36-bit dual-clock DP16KD, which must pass and be listed as handshake and fifo-memory, a variant whose capture is enabled from the third flop of the chain, which must pass, and three variants that must fail: a free-running source register, a capture enabled by an unrelated sink-domain counter, and a two-flop chain with enables. The checker of e759e6b run on the good case reports the handshake and the DOA read as single-flop and the DIB pins as a pad crossing.

On the netlist of the earlier full run (`build/xing`, 30 groups, 11 failed), the new check alone leaves 5 failed. The full image of the working tree at the time of this record, built with `flow/full/synth.tcl` into a separate folder (9 min 10 s, with other units changing at the same time), gives 31 groups and 2 failed, the gearing resets of both links (`rx_link.gear_reset`, 16 bits, and `tx_link.u_gearing.gear_reset`, 17 bits). Both were inside the 417-bit and 657-bit failing groups before. They drive RST of CLKDIVF and the ODDRX2F or IDDRX2F cells from clk_core and are released only while ECLKSYNCB holds the edge clock stopped, which the transmit and receive link documents argue under clock crossings. They are waived in `flow/checks/crossing_waivers.txt` with that reference, and the check then passes:

```
core     tx       handshake         20  tx_link.u_control.u_regs.request_addr
core     tx       unsynchronized    17  tx_link.u_gearing.gear_reset  waived: gearing reset, ...
tx       core     handshake         32  tx_link.u_control.u_regs.answer
core     usb      fifo-memory       36  host.responses.g_bank[0].u_bank.u_ram.g_tile[0].tile.tile
crossings: 31 groups, 0 failed
```

The receive link's register path and the trace unit's status snapshot, reworked by their own units at the same time, are classified as handshakes (rx to core 32 bits, core to rx 10 bits, sdram to core 152 bits). The rx request bus passes only since synchronizer chains longer than two flops are followed, because its toggle is compared on the third flop.

## Not met or not checked

- tx_sclk misses 160 MHz on one seed with each placer (153.87 MHz heap seed 2, 155.57 MHz static seed 1), limited by the block RAM clock-to-output into the capture register. The EBR output register would close it, as the trial shows, and needs a memory wrapper option. The trace unit's clk_sdram (155.1 and 156.1 MHz against 167 MHz, static placer, with that unit's own changes in the working tree) ends on the same path inside `cdc_fifo_bank`.
- The speed bridge's tx_clk passes with 0.2 to 0.4 ns on the same kind of path.
- The transmit link grew by 28 LUT equivalents and 135 flops for its registered decisions and the handshake, and the host bridge by 151 flops with about the same LUTs. The speed bridges came down to 1,190 LUT equivalents each.
- The check does not prove that a synchronized bus is gray-coded or a level, nor that a handshake's source stays stable until the capture. The transmit handshake has a testbench check for the latter, the other handshakes rely on their units.
- The routed delay and skew bounds of the crossings were not checked, since no routed image exists, and the host bridge and the full image were not placed and routed.
- The full-image figures include other units in the middle of their own changes, so the totals in `units.txt` of that run (76,951 LUT equivalents, 184 EBR) are no measure of this work.

## Block RAM output register

The failing runs above all ended on the block RAM clock-to-output (5.05 ns, REGMODE NOREG) into a capture flop. The memory wrappers now take `OUTPUT_REGISTER` (default 0) and an input `oce` (default 1). In the ASIC views the output register is one more register in the read clock, loaded while `oce` is high whatever `re` does, so the read latch holds while `re` is low and the register copies it. The FPGA views set REGMODE_B to OUTREG, drive OCEB from `oce` and, for the 36-bit read tiles, set REGMODE_A to OUTREG as well, because nextpnr times DOA by REGMODE_A. With the parameter off every netlist is the same as before except for unused `oce` wires. `cdc_fifo_bank` now uses the output register as its capture register with `oce` = `move`, and the transmit framer's candidate buffers use it, always enabled, in place of `capture`. Read latency and every port of both blocks are unchanged.

Runs: "before" is commit 30aff1a (its `rtl/mem`, `rtl/bridge`, `rtl/common`, `rtl/host` and transmit link files, copied before the change), "after" the same with this change: the synthesis script of each unit's `timing` target into a separate folder, then nextpnr-ecp5 `--out-of-context --placer static`, seeds 1 and 2; `make -C tests/tx_link timing` (heap placer) equivalent and `make -C tests/bridge timing` on the new netlist; flat `synth_ecp5 -nowidelut` counts.

```
before static2: clk-to-q  5.05  5.05 Source u_outbound.g_bank[0].u_bank.u_ram.g_tile[2].tile.tile.DOB4
before static2: ERROR: Max frequency for clock   'tx_clk': 158.50 MHz (FAIL at 160.00 MHz)
after  static1: Info: Max frequency for clock  'tx_sclk': 160.15 MHz (PASS at 160.00 MHz)
after  static2: Info: Max frequency for clock   'tx_clk': 180.41 MHz (PASS at 160.00 MHz)
```

| Clock, placer, seed | Before | After |
|---|---|---|
| transmit link tx_sclk, static 1 | 155.57 MHz | 160.15 MHz |
| transmit link tx_sclk, static 2 | 160.46 MHz | 170.15 MHz |
| transmit link tx_sclk, heap 1 / 2 | 165.54 / 153.87 MHz (section above) | 163.69 / 173.67 MHz |
| transmit link core_clk, static 1 / 2 | 216.73 / 192.72 MHz | 189.00 / 201.69 MHz |
| bridge tx_clk, static 1 / 2 | 164.26 / 158.50 MHz | 198.93 / 180.41 MHz |
| bridge rx_clk, static 1 / 2 | 216.92 / 191.13 MHz | 181.92 / 187.79 MHz |
| bridge core_clk, static 1 / 2 | 131.72 / 139.47 MHz | 141.12 / 141.32 MHz |
| bridge, heap 1 / 2 (rx, tx, core) | 197.5, 161.8, 139.6 / 202.5, 164.5, 135.8 MHz (section above) | 175.65, 204.00, 142.55 / 184.09, 192.68, 130.99 MHz |

| Resources | Before | After |
|---|---|---|
| rdoq_tx_control, flat: LUT4, CCU2C, DPR16X4, FF, DP16KD | 1,491, 173, 25, 1,453, 4 | 1,500, 173, 25, 1,325, 4 |
| rdoq_tx_link, per module then flattened: LUT4, FF | 1,556, 1,462 | 1,562, 1,334 |
| rdoq_bridge, flat: LUT4, CCU2C, FF, DP16KD | 869, 137, 1,306, 16 | 859, 137, 1,018, 16 |
| rdoq_bridge, per module then flattened: LUT4, FF | 916, 1,378 | 918, 1,090 |

Before the change every limiting tx path started at a DOB pin with 1.04 to 1.38 ns of routing. After it no limiting path of any clock starts at a block RAM. The tx_sclk paths are now logic from the queue, head and fill state into the link word, the head load and the fill registers, 5.8 to 6.2 ns with 3.6 to 4.5 ns of routing, and the bridge's tx_clk path is the pop loop from the FIFO read state through the tail's take.

Checks: `make -C tests/mem check` 35 passed (new cases with the register on, `oce` random, in both views at 512 x 64, 1,024 x 72, 1,024 x 65, 512 x 32 and 4,096 x 10, one and two clocks, and through Yosys; an ASIC view whose register ignores `oce` and an FPGA view with OCEB tied high must and do fail). `make -C tests/bridge check` 100 passed, `make -C tests/tx_link check` 47 passed, `make -C tests/host check` passed. Outside the tree, the old and new `cdc_fifo` (five lane and clock configurations with resets) and `rdoq_tx_framer` (two seeds) were run in lockstep on random traffic with every output compared every cycle: no difference in 0.6 to 1.3 million compares each, while a copy with `oce` tied high differed at once and a framer copy without the register failed. The structural crossing check on the units alone gives the same groups as before and no failure (bridge 9, transmit control 6, host 6). `make -C tests/top check SCENARIOS="clean faults trace resets full_rate_4x4"` (own build folder, the working tree of the other units as it stood) passed all five, the trace replay included.

Not met or not checked:

- tx_sclk passes on static seed 1 by 0.006 ns. The remaining paths are short logic with most of the delay in routing. Static seeds 3 and 4, run for information, gave 163.51 and 162.79 MHz.
- The bridge's rx_clk came out lower on both static seeds (182 and 188 MHz against 217 and 191 MHz), with no block RAM on its path. It is placement spread.
- The host FIFOs (512 x 32, one 36-bit tile per FIFO, two clocks) now also read through the output register with a variable enable on OCEB and OCEA tied high. That both halves of a 36-bit read follow CLKB and OCEB rests on the project's DP16KD model and on nextpnr's PDPW16KD mapping, which connects only OCEB. It has not been tried on a device, and the host was not timed.
- The full image was not synthesized or placed with this change, and the routed crossing bounds stay unchecked.
- The memory wrappers' own page (memories, clock gates and buffers) still describes the read without the output register.

## Link port registers

The place and route rehearsal of the full image missed both link word clocks on seed 1 (rx_sclk 112.93 MHz, tx_sclk 111.47 MHz against 120 MHz), and both worst paths ran between a link and a speed bridge in one cycle:

```
rx_sclk  8.86 ns (2.54 logic, 6.32 routing)  rx release queue -> g_lane[1].bridge inbound write -> wfull
tx_sclk  8.97 ns (2.33 logic, 6.64 routing)  g_lane[0].bridge outbound handshake -> tx framer accept -> next_header
```

The receive link sits at the left edge, the transmit link at the right edge and the bridges between them, so logic on both sides of such a port pays a long route. In the netlists of commit 753fd37, rx_ready, tx_valid and tx_word of the bridge came from LUTs (the full flag OR, the open and capture AND, the bank rotation and blank), rx_valid reached a bridge flop through 4 LUT levels and tx_ready through 3, and cand_valid reached a framer flop through 5 (accept, the slot close, the ready of the next cycle).

The inbound FIFO now registers rx_valid AND rx_ready and rx_word and writes the word a cycle later whenever its side is open. rx_ready is a register formed from the bank write levels with room for 4 words that the level does not count (3 cycles of pipeline and the capture cycle), 2 per bank because the words alternate, so it is high only while each bank holds at most 1,022 words. The read pointer is decoded from gray a cycle before the subtraction, which only overstates the level. The outbound tail drives tx_valid and tx_word from a two-entry skid buffer, tracks the TU on the words that leave the port, drops the buffered words at a flush and keeps the fillers. The framer takes each candidate's word into a two-entry intake, and cand_ready is a register that falls only when the spare entry fills. The arithmetic is in the speed bridge and transmit link documents.

Checking the high-water marks while the tests were extended showed a fault that was already there: while a side is closed the flush clears the pointers one side at a time, and the difference gave marks of up to 3,566 and 3,672 words (the earlier RTL under the new testbench check, nominal and fast runs). The fills are now taken as zero while the core side of a FIFO is closed.

Each crossing port of the synthesized units (a script in the build folder walks the netlist JSON from the port to the first flop or block RAM):

| Port | Before | After |
|---|---|---|
| bridge rx_ready, tx_valid, tx_word (out) | LUT4 outputs | flop outputs |
| bridge rx_valid, rx_word (in) | 4 and 3 LUT levels | 1 and 0 |
| bridge tx_ready (in) | 3 LUT levels | 2, into the port register's enable |
| framer cand_ready (out) | flop output | flop output |
| framer cand_valid, cand_word (in) | 5 and 3 LUT levels, word also to EBR data | 3 and 1 |

No path leaves one unit and returns in the same cycle. The receive link still drives cand*_valid from a compare of its output count and cand*_word from a 16-entry distributed RAM read at out_head (`rdoq_rx_release`), which was not changed here.

Out of context, nextpnr-ecp5 `--out-of-context`, link clocks at 160 MHz, core at 72 MHz. "Before" is commit 753fd37 (rebuilt for this record except the bridge's static runs and the transmit link's heap runs, which are the figures recorded above for the same RTL), "after" the working tree with this change: `make -C tests/bridge timing` and `make -C tests/tx_link timing`, each also with the new `PLACER=static`.

| Clock, placer, seed | Before | After |
|---|---|---|
| transmit link tx_sclk, static 1 / 2 | 160.15 / 170.15 MHz | 171.14 / 174.43 MHz |
| transmit link tx_sclk, heap 1 / 2 | 163.69 / 173.67 MHz | 160.05 / 170.85 MHz |
| transmit link core_clk, static 1 / 2 | 189.00 / 201.69 MHz | 193.27 / 182.68 MHz |
| bridge rx_clk, heap 1 / 2 | 175.65 / 184.09 MHz | 188.54 / 178.28 MHz |
| bridge tx_clk, heap 1 / 2 | 204.00 / 192.68 MHz | 189.43 / 169.46 MHz |
| bridge core_clk, heap 1 / 2 | 142.55 / 130.99 MHz | 127.91 / 124.04 MHz |
| bridge rx, tx, core, static 1 | 181.92, 198.93, 141.12 MHz | 188.43, 183.65, 138.58 MHz |
| bridge rx, tx, core, static 2 | 187.79, 180.41, 141.32 MHz | 181.00, 197.47, 131.49 MHz |

```
static1: Info: Max frequency for clock  'tx_sclk': 171.14 MHz (PASS at 160.00 MHz)
heap1:   Info: Max frequency for clock  'tx_sclk': 160.05 MHz (PASS at 160.00 MHz)
heap2:   Info: Max frequency for clock   'tx_clk': 169.46 MHz (PASS at 160.00 MHz)
```

A first version formed the write level in one stage and gave rx_clk 165.65 and 172.21 MHz (heap), limited by the gray decode and the subtraction in series (5.4 ns), so the decode got its own register.

| Resources | Before | After |
|---|---|---|
| rdoq_bridge, per module then flattened: LUT4, CCU2C, FF, DP16KD | 918, 137, 1,090, 16 | 984, 159, 1,354, 16 |
| same, LUT equivalents (plan 1,200) | 1,192 | 1,302 |
| rdoq_bridge, flat: LUT4, CCU2C, FF | 859, 137, 1,018 | 930, 159, 1,282 |
| rdoq_tx_link, per module then flattened: LUT4, CCU2C, DPR16X4, FF, DP16KD | 1,562, 176, 25, 1,334, 4 | 1,697, 176, 25, 1,604, 4 |
| same, LUT equivalents (plan 2,000) | 2,064 | 2,199 |
| rdoq_tx_control, flat: LUT4, CCU2C, FF | 1,500, 173, 1,325 | 1,637, 173, 1,595 |

Checks on the working tree: `make -C tests/bridge check` 109 passed (two new cases per run: a core reset with tx_ready low for 3 us and the high-water bound in every core cycle; three new planted faults: a ready slack of one word per bank, a skid buffer that keeps its words through a flush, a fill counted while closed). `make -C tests/tx_link check` 48 passed, with a new planted intake whose spare entry never fills and the loss bound at a tx reset raised from 768 to 770 words for the two intake entries. `make -C tests/trace check` 95 passed, `make -C tests/host check` passed, `make -C tests/top check` with the scenarios clean, faults, full_rate_4x4, resets and stall_256 passed all five. The structural crossing check on the bridge and transmit control netlists gives 9 and 6 groups, the same as before, and no failure.

Not done or not checked:

- The receive link's outputs are not registers, so rx_valid and rx_word still leave it through logic. The change belongs in `rdoq_rx_release`: an output register with its own valid, loaded from `out_queue[out_head]` when it is empty or taken, with the queue popped on that load, so that cand_valid and cand_word leave flops and the bridge's registered rx_ready feeds only that load and the pop.
- The full image was not synthesized or placed with this change, and no pair of a bridge and a link was placed apart, so the rehearsal paths are shown gone only from the netlists.
- The bridge is 102 LUT equivalents over its plan and the transmit link 199, with 264 and 270 more flops.
- tx_sclk with the heap placer passes seed 1 by 0.002 ns. The static placer, which the full image uses, passes by 0.9 and 1.0 ns.
- A word taken by rx_ready in the cycle after the write side closes is dropped with the flush, and tx_valid falls one tx cycle later than before at a core reset (three cycles after it). Both are inside the testbench's four-cycle window.
