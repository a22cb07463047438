# Trace unit: top-level readback, SDRAM-side timing, block RAM, status crossing

All runs were made on commit 6a644d4 with the trace unit, its testbenches and `tests/top/tb_sdram.sv` as left by this work. The trace unit's dependencies (`rtl/common`, `rtl/mem`, `rtl/bridge`, `rtl/trace`, `rtl/top`, `sim`, `tests/top`) are the same from d802430 to b8338bf. Commands:

- `make -C tests/top check SCENARIOS=trace`, then `SCENARIOS="clean resets"` and the eight other scenarios
- `make -C tests/trace check` and `make -C tests/trace lint`
- `make -C tests/trace -j2 timing` (now with `--placer static`), seeds 1 and 2 side by side
- `scripts/check_crossings.py` on the unit synthesized alone with the full-image script (`flow/full/synth.tcl` with `rdoq_trace` as top)

## Zero readback at the top level

The top-level case captured 5,100 records and read back 10,200 words, all zero. With `+sdram_debug` the functional SDRAM of the testbench printed its reads during the capture and its writes during the readback, and counted 10,360 writes for 10,200 read words, which is one write for every read beat plus one for every READ command:

```
sdram read 00000000 from bank 0 row 0 column 0        (during capture)
sdram write 0077023e to bank 0 row 0 column 1         (during readback)
sdram write 0077023e to bank 0 row 0 column 2
trace: sdram 10360 words written, 10200 read
  read 00000000 00000000, expected record 0 0000003f00b38252
```

The model decoded `{ras_n, cas_n, we_n}` = 101 (READ) as a write and 100 (WRITE) as a read. During a controller READ it stored the last write word, held in `dq_out`, on every beat and drove nothing, so the controller captured an undriven bus. With only the two codes swapped, writes and reads landed but two faults of the model remained:

```
sdram write 0000003f to bank 0 row 0 column 1
sdram write 0000003f to bank 0 row 0 column 2         (burst terminate edge)
sdram read 0008003e from bank 0 row 0 column 0        (overwritten by a page end)
  read 0000003f c0286189, expected record 0 0000003f00b38252
```

The model stored a beat on the BURST TERMINATE edge, because it ran its data phase before decoding the command and ignored DQM. At the end of a page that stray beat wrapped to column 0 and overwrote the first word of the page. The model also drove read data 5.4 ns after its clock edge with no pad or flight delay. The controller captures the first word on the falling edge 36 ns after READ leaves its flop, which the interface budget places in the window that the board's delays create (the pin clock plus 4.25 + 0.5 ns, access time 5.4 ns, 0.5 + 1.3 ns back). Without those delays word n sat on the bus from 26.2 to 34.2 ns, so every capture took word n + 1. The hierarchical tap of `dut.trace.ctrl.dq_out` was correct, because the data and the command leave their flops on the same edge. The controller's data path and the pin wiring in `rdoq_top.sv` were correct: the unit testbench, whose model checks every window, passed, and a probe of the top level showed the pin clock 4.8 ns after clk_sdram.

`tb_sdram.sv` now decodes the commands first, stores write beats only with DQM low, and drives each read word 11.95 ns after the pin clock edge of CAS latency 2, that is the nominal clock pad and flight, access and return delays. The first attempt used a delayed nonblocking assignment, and a probe showed each word a cycle early again. A 20-line test confirmed that Verilator 5.046 evaluates the right side of `a <= #d b` when the delay ends (it printed 2 at 15.95 ns where 1 was due), so the model copies the word and drives it from a `fork`. No RTL and no part of `rdoq_top.sv` changed for this fault.

```
trace: sdram 10200 words written, 10200 read
trace: 5100 records expected, 10200 words read, 5100 matched, 0 differ, 0 unknown
trace: 248 passed, 0 failed
```

The replay check gained a test that each engine's records come back in the model's order, as the specification's replay rule requires. A build that swapped the first two engine-0 records passed the old match and failed the new check. The trace line left `tests/top/known_misses.txt`.

## SDRAM-side timing and block RAM

The readback FIFO (`rdoq_cdc_fifo`, 512 x 32, one EBR) held the worst path, the full test driving the EBR write enable. The unit now has its own 64 x 32 readback FIFO in distributed RAM with registered room and full flags, and reads 32-word chunks. This frees the ninth EBR without touching the 2,048-entry record FIFO that absorbs engine bursts. Then, in order of the paths found (debug runs keeping net names):

- fill level and flags registered in two steps, thresholds lowered by the three-word lag: 146.7 MHz on both seeds
- ring stage loaded whenever empty, command type decoded from the stage, no 17-bit length test, a registered flag for the zero fill: 155.5 and 152.7 MHz
- controller plans each command a cycle ahead into one flag per command with its address, bank and delay, issues from the flags; the ring's command start, readback states and `wr_valid` registered; the readback end marked by the controller instead of a word counter; `dq_out` loaded every cycle

After these the only SDRAM path below 167 MHz on both seeds is the record FIFO's block RAM read in `cdc_fifo_bank` (5.05 ns clock to output plus 1.1 to 1.3 ns of routing to its capture flop). That cell belongs to the FIFO being merged in `rtl/bridge`, so it was changed only in a scratch copy: `REGMODE_B` set to `OUTREG` through a new parameter of `ebr_tile` and `sram_1r1w_2clk` (both views), and the capture flop of `cdc_fifo_bank` replaced by the EBR output, so the read pipeline keeps two cycles.

| Item | Before | After | After, with the FIFO change |
|---|---|---|---|
| clk_sdram, seed 1 | 131.42 MHz | 163.53 MHz | 173.61 MHz |
| clk_sdram, seed 2 | 140.00 MHz | 158.50 MHz | 188.68 MHz |
| clk_core, seed 1 | 119.93 MHz | 114.52 MHz | 123.75 MHz |
| clk_core, seed 2 | 112.98 MHz | 131.27 MHz | 131.54 MHz |
| LUT4 | 1,886 | 1,707 | 1,722 |
| CCU2C | 285 | 296 | 296 |
| TRELLIS_DPR16X4 | 34 | 66 | 66 |
| TRELLIS_FF | 1,975 | 1,975 | 1,845 |
| DP16KD | 9 | 8 | 8 |

Before is commit d802430's unit with the same static placer. With the default placer, as the design document gave it, that unit reached 123.55 and 121.09 MHz. Counted as the per-unit report counts (CCU2C twice, TRELLIS_DPR16X4 six times) the unit goes from 2,660 to 2,695 LUTs against 3,500 planned.

## Status snapshot crossing

The full-image check had flagged 184 bits from the SDRAM side as unsynchronized, because the core side copied the snapshot through a mux with the record FIFO's open flag. The copy now samples `status_sdram` directly, with its enable from the synchronized toggle, and the open flag gates a separate valid flag after the copy. The snapshot register has no reset and stands still while the SDRAM domain is in reset. On the unit alone the check of commit 6a644d4 reports the 152 bits as `single-flop` (a failure without a waiver), and the check in the working tree at the time of this run, which recognizes handshakes, reports `sdram core handshake 152 status_sdram` and 0 failures. The readback memory shows as `fifo-memory`, and the EBR output that the old check misread as a crossing is gone.

## Checks seen to fail

Each new check was run once on a scratch copy with one change: readback FIFO slack 4 (1,323 "word written while full" messages), plan made two cycles before the wait ends (stale row compares, 189 model violations), write planned without a row hit (stale plan and double plan messages), the FIFO's read side at one word in two cycles (`FAIL rate: readback at least 1.3 Gb/s`, 10 passed, 1 failed). A plan of precharge one cycle early was not caught, and cannot occur, because a plan cycle always separates the last write beat or the activate from a precharge by more than tWR and tRAS. Icarus 13 returned wrong results for `$onehot0` and `$countones` of a concatenation of one-bit variables, so the controller sums the plan flags instead.

## Results and what went unchecked

`make -C tests/trace check`: 95 passed, 0 failed, lint clean. Top level: all 11 scenarios pass, `trace` included. The same unit check on a copy of the working tree at b8338bf, with the uncommitted FIFO merge in `rtl/bridge` and `rtl/host/rdoq_cdc_fifo.sv` removed, also gave 95 passed, 0 failed, and `make -C tests/top check SCENARIOS=trace` (then `clean resets`) in that working tree passed with `trace: 248 passed, 0 failed`.

- clk_sdram still misses 167 MHz in the tree (158.5 MHz worst) until the FIFO change above is made in the shared cells.
- Full-image synthesis, the full-image crossing check and the routed crossing delays were not run. The status bits need the waiver `sdram core (^|\.)status_sdram$` if the handshake-aware check does not land.
- The readback chunk is now 32 words, so the interface description's "read chunk of up to 64 words" under SDRAM refresh is out of date, and the README's trace entries (timing, 9 EBR, status crossing, known miss) need the figures above.
- The working tree's FIFO merge in `rtl/bridge` was simulated with this unit but not timed with it.
- The SDRAM figures stay assumed, and no four-state run or gate-level simulation was made.

## Block RAM output register

The record FIFO's banks (`cdc_fifo_bank` in `rtl/bridge`) now read through the block RAM output register, `OUTPUT_REGISTER` of `sram_1r1w_2clk` with REGMODE_B OUTREG and OCEB driven by the bank's move, which takes the place of the capture flop and keeps the read at two cycles. This is the scratch change described above, made in the shared cells. Runs: "before" is commit 30aff1a (the trace unit as committed after the work above), "after" the same with this change: `make -C tests/trace timing` (static placer) into a separate build folder, and the same synthesis and place and route of the copy.

```
before seed1: clk-to-q  5.05  5.05 Source records.g_bank[1].u_bank.u_ram.g_tile[1].tile.tile.DOB17
before seed1: ERROR: Max frequency for clock 'clk_sdram': 160.69 MHz (FAIL at 167.00 MHz)
after  seed1: Info: Max frequency for clock 'clk_sdram': 185.80 MHz (PASS at 167.00 MHz)
after  seed2: Info: Max frequency for clock 'clk_sdram': 196.58 MHz (PASS at 167.00 MHz)
```

| Item | Before | After |
|---|---|---|
| clk_sdram, seed 1 | 160.69 MHz | 185.80 MHz |
| clk_sdram, seed 2 | 158.65 MHz | 196.58 MHz |
| clk_core, seed 1 | 121.91 MHz | 131.75 MHz |
| clk_core, seed 2 | 122.79 MHz | 131.03 MHz |
| LUT4 | 1,696 | 1,686 |
| CCU2C | 276 | 276 |
| TRELLIS_DPR16X4 | 32 | 32 |
| TRELLIS_FF | 2,001 | 1,871 |
| DP16KD | 8 | 8 |

The worst SDRAM path now runs from the ring's write address into the controller's read plan (5.38 ns, 3.88 ns of it routing) and no limiting path starts at a block RAM. `make -C tests/trace check` gives 95 passed, 0 failed, and the structural crossing check on the unit alone gives the same seven groups as before with no failure. `make -C tests/top check SCENARIOS="clean faults trace resets full_rate_4x4"` passed all five scenarios with this change, the trace case with 120 exact records per candidate. The full image was not synthesized, and the SDRAM figures stay assumed.
