# Receive link out of context

`rdoq_rx_fabric` is synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 160`, seeds 1 and 2 side by side. Command: `make -C tests/rx_link -j2 ooc`. The target is 160 MHz for both clocks (rx_sclk runs at 120 MHz), and the plan for the unit is 2,500 LUTs.

## Starting point

The link as first written, run with the same flow:

```
seed 1: Warning: Max frequency for clock  'rx_sclk': 79.79 MHz (FAIL at 160.00 MHz)
seed 1: Warning: Max frequency for clock 'core_clk': 149.48 MHz (FAIL at 160.00 MHz)
seed 2: Warning: Max frequency for clock  'rx_sclk': 77.80 MHz (FAIL at 160.00 MHz)
Info: 	        TRELLIS_COMB:    9237/  83640    11%
```

The flattened netlist names its cells after merged nets, so the paths were read from a second run that keeps the hierarchy (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`, `--timing-allow-fail` so that the report is written). Its cells carry their instance path. Each module was also synthesized alone for its size.

## Causes and fixes

The training search kept its own arithmetic in every lane: an evaluation counter, the window start with its clamps, the fine edge sum and the half-bit offset, two 5-bit counters and a magnitude compare. The searching lanes move in step, so the coarse position is now one counter for all lanes, and the targets of a step back, a skip, the fine window and the centre are computed by one datapath that visits the lanes in turn (a 4:1 read, another 4:1 read, the sum, the final select and the write, one lane a cycle). The slot classification is registered and applied a cycle later, the lane compares are registered, and a lane steps a cycle after the move is decided, which the sample attribution absorbs.

The header CRC-8 and both CRC-32 terms were written as bit-serial loops, and synthesis left xor chains of eleven LUT levels behind the aligned word register:

```
clk-to-q 0.46 train.word ... logic 0.21 12.19 check ... setup 12.31
```

Each CRC bit is now the parity of a constant mask, formed in a stage of its own together with the sync and length checks, the word type flags and the zero nibble counts. The trailer comparison is folded into the tree a stage early, leaving four flags.

The training word detector (lane match, a 16-lane count and a threshold) fed the sequencer in one cycle, 9.4 ns. It is now counted in two registered stages, and samples are attributed two words later. The retrain cause (marker timer compare, bad marker, register request) fanned out to every training register through the sequencer. It is registered, and the timer compare moved two cycles early so that the 30,000-word limit stays exact.

In the block check, the header admission, three chained adders for the store room and the record decisions sat in one cycle behind the trailer CRC compare. The room and the record queue fit are compared a stage ahead, the room changes land a cycle late (which only makes the room look smaller), and a pending damaged completion leaves from registered flags.

In the release side, rule 7 worked straight out of the four-entry queue, through a 16-bit tag compare, the TU counter compares and the output word mux. The word is now registered out of the queue with its tag compare, the TU state is kept as flags, the first-offset compare is made when the word is read, and a lost report leaves a cycle later from registers. The store's DP16KD has no output register and a clock to output of 5.05 ns, which became the worst path at 145.9 MHz, so its data is registered before the queue.

The counters used an 18-bit add and a compare for every event. They now increment and hold at all ones, and clear through the flops' own synchronous reset.

## Results

| Item | Before | After |
|---|---|---|
| rx_sclk, seed 1 | 79.79 MHz | 134.86 MHz |
| rx_sclk, seed 2 | 77.80 MHz | 140.85 MHz |
| core_clk, seed 1 | 149.48 MHz | 205.63 MHz |
| core_clk, seed 2 | 193.65 MHz | 211.73 MHz |
| TRELLIS_COMB | 9,237 | 7,650 |
| TRELLIS_FF | 3,229 | 4,243 |
| DP16KD | 4 | 4 |

By module, LUT4 plus twice the CCU2C count. Before is each module of the first version synthesized alone, after is the run with the hierarchy kept.

| Module | Before | After |
|---|---|---|
| rdoq_rx_train | 3,927 | 3,001 |
| rdoq_rx_check | 1,390 | 1,315 |
| rdoq_rx_release, each of two | 493 | 578 |
| rdoq_rx_regs | 1,491 | 1,289 |

The check grew with the revised rules (epoch, missed flag, record room) and still shrank with the mask CRCs. The release side grew with its pipeline registers. The flip-flop count rose by 1,014, almost all pipeline and planner registers.

```
seed 1: ERROR: Max frequency for clock  'rx_sclk': 134.86 MHz (FAIL at 160.00 MHz)
seed 1: Info: Max frequency for clock 'core_clk': 205.63 MHz (PASS at 160.00 MHz)
seed 2: ERROR: Max frequency for clock  'rx_sclk': 140.85 MHz (FAIL at 160.00 MHz)
seed 2: Info: Max frequency for clock 'core_clk': 211.73 MHz (PASS at 160.00 MHz)
Info: 	        TRELLIS_COMB:    7650/  83640     9%
```

The last analysis run with the hierarchy kept ended at 139.6 MHz on a path from the registered marker hits, through their union and the alignment state, to the clock enables of the lanes' slip registers. The flattened run of the version before it ended at 136.5 MHz on a path from the registered lane compares, through the end of the seek, to the state register's enables. Both now go through one more register, which moved seed 2 from 134.3 to 140.9 MHz and seed 1 from 136.5 to 134.9 MHz.

## Not met or not checked

rx_sclk misses 160 MHz on both seeds and stays a known miss. The remaining paths run from the training sequencer (state, move strobe, plan pipeline) to the tap and classification registers of the 16 lanes, with about 1 ns of routing per LUT level because the lane registers spread over a wide area. The next steps would be to place each lane's training registers next to its IDDRX2F, or to serialize the per-lane updates further. The size stays about three times the plan, mostly the per-lane training state, the 64-bit CRC-32 and the counters.

The hierarchical analysis run and the flattened run differ by up to 10 MHz on the same seed. Only seeds 1 and 2 were run. Hold was not reported separately by nextpnr out of context.
