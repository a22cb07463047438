# Receive link out of context

`rdoq_rx_fabric` is synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 160`, seeds 1 and 2 side by side. Command: `make -C tests/rx_link -j2 ooc`. The target is 160 MHz for both clocks (rx_sclk runs at 120 MHz), and the plan for the unit is 2,500 LUTs. Module figures come from a second synthesis with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`), counted as LUT4 plus 2 per CCU2C plus 6 per TRELLIS_DPR16X4, which is what nextpnr packs them into (4 RAM LUTs and 2 RAMW LUTs each).

## First pass

The link as first written ran at 79.8 and 77.8 MHz on rx_sclk with 9,237 TRELLIS_COMB. The training search kept its own arithmetic in every lane, the CRCs were bit-serial loops that left eleven levels of xor, and the lane count, the retrain cause and the block check's admission each sat in one cycle. Sharing the target arithmetic between lanes, mask-parity CRCs and registered counts, compares and retrain causes brought the link to 134.86 and 140.85 MHz with 7,650 TRELLIS_COMB. That state is the starting point below.

```
seed 1: ERROR: Max frequency for clock  'rx_sclk': 134.86 MHz (FAIL at 160.00 MHz)
seed 2: ERROR: Max frequency for clock  'rx_sclk': 140.85 MHz (FAIL at 160.00 MHz)
Info: 	        TRELLIS_COMB:    7650/  83640     9%
```

## Area

Most of the size was the per-lane training state, the counters and the release queues. The coarse stage now ramps every lane together, so a lane keeps only its flags and an 8-bit result register loaded from the shared slot count. Lanes are sought to their windows and centres one at a time by one datapath, and the taps reached go into a 16 x 7 distributed RAM that the LANE registers read. The fine stage records the first slot that is not clean reference and the first clean other-phase slot, which gives the same edge as the old reference and mixed counts on a clean ramp, in place of two counters per lane. The marker search takes its lead terms from the training classes a cycle ahead.

The 22 counters moved from flops with their own adders and a 24-way read mux into three 16 x 16 distributed RAMs, each with one adder and a two-cycle read and write back. Header errors, rule 4 errors and training events wait in small counts for a free cycle, a read folds in what waits for its counter, and a clear sets a zero flag per entry. The `counters` case of the testbench reads every counter 60 times in traffic and checks each value against a model of the events.

The trailer goes through the same CRC step as the payload and is compared with the residue 0xC704DD7B, which removed the separate 32-bit tail step and its compare. The expected sequence number is kept as the last admitted one, so the gap and the match come from one adder. The store is written at a running address and the write pointer moves only at a good trailer, which removed two adders and the block start from the record. The release side lost its 4-word input queue: the store's read latch and output register are its first stages and hold under their enables, and a lost report holds the stages before it.

## Timing

With the area cut, the worst paths were the block RAM clock to output (5.05 ns, 156.5 MHz at best with the flop beside it), the counter operation select, the check's header and record decisions and the training sequencer. The store now reads through the block RAM's output register, loaded by the release pipeline's stage enable. The sequencer state is one-hot, the direction, target and top-tap compares are registered where moves and slots are two cycles apart, and a retrain only overrides the state. The classification flag, the stage end and the lane status are registered. In the check, the data term is split into half words added in the CRC step, the framing counts down the words left, the room is compared for both candidates before the candidate selects, and the record and pending cut logic moved to a stage of its own. The counter store takes its events two cycles after their source and grants reads a cycle ahead from registered flags.

```
seed 1: Info: Max frequency for clock 'core_clk': 243.19 MHz (PASS at 160.00 MHz)
seed 1: Info: Max frequency for clock  'rx_sclk': 160.15 MHz (PASS at 160.00 MHz)
seed 2: Info: Max frequency for clock 'core_clk': 231.91 MHz (PASS at 160.00 MHz)
seed 2: Info: Max frequency for clock  'rx_sclk': 168.10 MHz (PASS at 160.00 MHz)
Info: 	        TRELLIS_COMB:    4586/  83640     5%
```

## Results

| Item | Before | After |
|---|---|---|
| rx_sclk, seed 1 | 134.86 MHz | 160.15 MHz |
| rx_sclk, seed 2 | 140.85 MHz | 168.10 MHz |
| core_clk, seed 1 | 205.63 MHz | 243.19 MHz |
| core_clk, seed 2 | 211.73 MHz | 231.91 MHz |
| TRELLIS_COMB | 7,650 | 4,586 |
| LUT4 | 5,568 | 3,584 |
| CCU2C | 564 | 232 |
| TRELLIS_DPR16X4 | 86 | 58 |
| TRELLIS_FF | 4,243 | 3,701 |
| DP16KD | 4 | 4 |

| Module | LUT4, CCU2C, DPR before | After | Cells before | Cells after |
|---|---|---|---|---|
| rdoq_rx_train | 2,543, 226, 0 | 1,511, 66, 2 | 2,995 | 1,655 |
| rdoq_rx_check | 1,187, 64, 0 | 911, 51, 0 | 1,315 | 1,013 |
| rdoq_rx_release, each of two | 502, 38, 43 | 254, 33, 22 | 836 | 452 |
| rdoq_rx_regs | 885, 202, 0 | 642, 45, 12 | 1,289 | 804 |
| rdoq_rx_clock_monitor | 31, 4, 0 | 31, 4, 0 | 39 | 39 |

`make -C tests/rx_link check` passes all 15 cases and catches the planted output fault. Two faults were planted by hand in a copy of the register block to try the counter check: without the forwarding of a value still being written, and with it, a read of a header error count that ignored the events waiting for it. The first was caught (a read below the events seen), the second was not, because the waiting count is almost always folded before a read comes.

`make -C tests/top check SCENARIOS="clean matched faults drift short_stop clock_stop resets"` passes all seven, and `make lint` reports no errors.

## Not met or not checked

The unit is 4,586 LUT cells against the plan's 2,500. The CRC-32 of a 64-bit word per cycle (about 460 cells), the deskew of 16 lanes (about 350) and the per-lane marker search and classification (about 370) alone take over 1,100, and no function was cut to approach the plan.

rx_sclk meets 160 MHz on seed 1 by 0.15 MHz. The remaining paths are five or six lookups through the check's header decisions and the training sequencer, with routing about two thirds of each. The store's read path depends on the block RAM output register of the memory wrapper. Only seeds 1 and 2 were run, hold was not reported separately, and the paths from the bridge's ready input are not timed out of context.

The worst case from an rx reset alone (720 us) and with matched lanes (959 us) is derived, not measured. The testbench measures 659 us and 589 us for its cases.

## Second area pass

The full image does not route at 88.8% of its LUT cells, so the link was measured again block by block. Each block was stubbed in a copy of the RTL and the module synthesized alone with `synth_ecp5 -nowidelut`; the LUT4 count that left with it is below. The stubs overlap, because a stubbed select also frees the registers that fed only it. The deskew, slip and snapshot stubs kept a LUT per bit, which is added back.

| Block | LUT4 |
|---|---|
| training: lane search state, result registers and the seek's read of them | 370 |
| training: of these, the result registers and their 16-way read | 205 |
| training: deskew select, 16 lanes of four bits | 178 |
| training: bit slip select | 144 |
| training: marker search per lane | 137 |
| training: training word count | 77 |
| check: data term of the CRC-32 high half word | 123 |
| check: TRAIN, MARK0 and MARK1 word compares | 48 |
| counters: one of the three counter banks with its adder | 104 cells |
| counters: snapshot select | about 85 |

Four changes cut the area. The high half of each word is added into the CRC register instead of passing a matrix of its own, because feeding 32 bits through the register equals adding them to it. The release side no longer holds the descriptor behind a lost report in a 64-bit register: the descriptor is written one slot beyond the queue's tail and the report into the tail a cycle later, from the expected tag and the kept tag, which also removed two 16-bit tag registers and a source of the push select. The lost and missing amounts are loaded as zero in every cycle without their event, so the counter operation adds them without a select. The training word count groups the lanes by parity, so the fine stage counts one half without a mask per lane.

The first two runs failed on paths of six lookups in the check's framing stage and in the training sequencer, of the same depth as the worst paths before the pass. Counting lookups in the synthesized netlist pointed at the record test of the header admission, a sum on the carry map, and at the end of the wait for a training word, a 14-bit compare inside the sequencer. The record test is now written out as logic, the wait end is compared a cycle early into a flag, the store change takes the header and the trailer terms without a priority, and the search flags lost a reset that the load state makes redundant.

```
seed 1: core_clk 244.26 MHz rx_sclk 161.92 MHz, 4116 TRELLIS_COMB
seed 2: core_clk 244.56 MHz rx_sclk 160.08 MHz, 4116 TRELLIS_COMB
```

| Step | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB | rx_sclk seed 1, 2 |
|---|---|---|---|---|---|---|
| start | 3,508 | 307 | 58 | 3,705 | 4,472 | 160.26, 161.50 MHz |
| CRC high half, lost report, counter amounts | 3,222 | 313 | 58 | 3,449 | 4,198 | 169.18, 147.19 MHz |
| lane count by parity, record test as logic | 3,205 | 305 | 58 | 3,449 | 4,165 | 153.78, 151.75 MHz |
| wait end registered, store change, flag resets | 3,156 | 305 | 58 | 3,450 | 4,116 | 161.92, 160.08 MHz |

| Module | LUT4, CCU2C, DPR, FF before | After | Cells before | Cells after |
|---|---|---|---|---|
| rdoq_rx_train | 1,470, 78, 2, 1,547 | 1,434, 78, 2, 1,548 | 1,638 | 1,602 |
| rdoq_rx_check | 886, 80, 0, 731 | 765, 72, 0, 667 | 1,046 | 909 |
| rdoq_rx_release, each of two | 260, 46, 22, 391 | 190, 49, 22, 295 | 484 | 420 |
| rdoq_rx_regs | 629, 50, 12, 618 | 595, 50, 12, 618 | 801 | 767 |
| rdoq_rx_clock_monitor | 31, 4, 0, 19 | 31, 4, 0, 19 | 39 | 39 |

### Not met or not checked

The pass removed 356 LUT cells, where 1,200 were sought. What remains is mostly work that every lane does in every word (the two selects, the marker search and the slot classification, about 830 LUT4), the two CRCs of a 64-bit word per cycle (about 430) and three counter banks. Moving the deskew line into distributed RAM was costed and not built: a DPR16X4 counts as six cells and each lane still needs its own read address, so it saves no cells. Sharing the search state over lanes would slow the coarse ramp, which already needs four training bursts within the 1 ms budget, and merging counter banks would delay events and reads beyond the bounds that the counter tests hold. Three smaller rewrites were dropped: the marker's first-one test written per slip grew the train by 30 LUT4, one failure flag for all lanes in place of a flag per lane added a path of six lookups, and a level count of the zero nibbles in the marker check saved 9.

`make -C tests/rx_link check` passes all 16 cases, the planted output fault and both planted RTL faults (19 passed, 0 failed), with the same times to the first payload word as before (70, 659, 658 and 589 us). The top-level testbench passes its 12 scenarios and realigns 68.4 us after a clock stop and 269.0 us after a short stop, and `make lint` reports no errors.

In the full image (`make synth`) the unit report gives the receive link 4,148 LUT equivalents against 4,467 before, and 74,545 for the image before packing. `make crossings` still classifies 31 groups with none failed. The image was not packed, placed or routed with this link.

rx_sclk still meets 160 MHz by only 0.08 MHz on seed 2, and only seeds 1 and 2 were run.

## Store credit and kept stores

The block check now admits a block against the free words of its store plus the words of the block being read that are not yet read, stops a block at the payload word that would overwrite an unread word, holds 16 records per candidate, keeps its stores and records through an rx reset and counts a header error only on a bad CRC-8 (`doc/rx_link.rst`). The RTL before these changes no longer routed as recorded above: the same command on it gave 158.70 and 156.81 MHz with 4,078 TRELLIS_COMB.

The first build tested the overrun in one cycle from the write address, a select of two pointers and a 10-bit subtraction, and held rx_sclk to 158.68 and 154.66 MHz, seed 2 on that path. Registering the held count and reading a flag of it combinationally moved the subtraction's compare in front of the flag's users and gave 141.62 and 125.45 MHz. The flag is now registered from the count of a cycle before, which costs one more word of margin.

```
seed 1: core_clk 215.15 MHz rx_sclk 156.47 MHz, 4208 TRELLIS_COMB
seed 2: core_clk 251.95 MHz rx_sclk 164.20 MHz, 4208 TRELLIS_COMB
```

| Step | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB | rx_sclk seed 1, 2 |
|---|---|---|---|---|---|---|
| before | 3,228 | 250 | 58 | 3,450 | 4,078 | 158.70, 156.81 MHz |
| overrun tested in one cycle | 3,313 | 277 | 58 | 3,482 | 4,217 | 158.68, 154.66 MHz |
| held count registered, flag combinational | 3,284 | 283 | 58 | 3,489 | not packed | 141.62, 125.45 MHz |
| flag registered | 3,294 | 282 | 58 | 3,488 | 4,208 | 156.47, 164.20 MHz |

### Not met or not checked

Seed 1 misses 160 MHz on a training sequencer path (ramp target compare, search enable, reset of a lane result), which none of these changes touched. The module table above was not measured again.
