# Buffer area

The coefficient tile buffer and the level buffer with its output packer were
about 4,300 and 3,300 LUTs against plans of 1,500 and 1,200, and there are
two of each in the image. This record gives where their area went, what was
changed and the size and out-of-context timing that result. LUTs count LUT4
once, CCU2C twice and TRELLIS_DPR16X4 six times.

## Runs

Before: the unit files of commit e759e6b, read with `read_slang
--keep-hierarchy`, the clock gate pass and `synth_ecp5 -nowidelut`, the same
steps as `flow/yosys/unit_stat.tcl`. After: `make -C flow/yosys units` on the
changed files. Both were placed and routed with `nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 72` on seeds 1 and 2.

| Unit | LUT4 | CCU2C | DPR16X4 | LUTs | FF | EBR | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|---|---|---|
| Tile buffer, before | 3,992 | 141 | 0 | 4,274 | 1,741 | 17 | 87.37 | 86.75 |
| Tile buffer, after | 2,885 | 127 | 0 | 3,139 | 1,947 | 17 | 88.84 | 85.53 |
| Level buffer, before | 2,974 | 139 | 0 | 3,252 | 1,402 | 17 | 85.72 | 85.54 |
| Level buffer, after | 2,389 | 94 | 0 | 2,577 | 1,292 | 17 | 82.71 | 87.41 |

After packing, nextpnr reports 3,221 and 2,663 TRELLIS_COMB for the two
units. The two instances of each save 3,620 LUTs in the image.

## Where the area was

Each part was removed from the baseline RTL and the unit synthesized again.

| Part | LUTs before |
|---|---|
| tile, four SECDED decoders | 1,015 |
| tile, skew and scan reorder | 929 |
| tile, ECC_INJECT mask and its XOR on all four bank words | 509 |
| tile, steering of the coded pair into the banks | 305 |
| tile, three saturating 32-bit counters | 213 LUT4 and 49 CCU2C |
| tile, two encoders | 159 |
| level, scan to raster rows and skew on the write | 938 |
| level, skew, scan order and word selection on the read | 1,089 |
| level, packing of words across output beats | 291 |

## Cause and fix

The skew of four banks was undone as a 4:1 multiplexer on every bit, three
LUTs a bit. It is now a rotation by two banks and then by one, two LUTs a
bit, on the tile buffer's read and the level buffer's read. The same change
on the level buffer's write gave nothing in a trial of that path alone (962
LUT4 against 961), so the write keeps its single multiplexer.

Each decoder compared the syndrome with all 64 columns. The syndrome is now
decoded in fields of three, three and two bits, so a data bit is matched and
flipped in one LUT (179 LUTs a decoder against 254).

The injection mask was built from ECC_INJECT and XORed onto every bank word,
one more LUT per bit. Each bank now has its own mask register, zero except
in the selected bank, so the flip shares the LUT that steers the even or odd
word into the bank. This costs 288 flops. The counters added a saturation
mux and a clear behind their adders. The increment is now cut to the room
left below all ones and the clear is synchronous, so the adders drive the
flops directly.

The level buffer held a word back so that records and level words shared
output beats. Each issue now leaves as its own beat, the record with
`out_valid` of 01. The issue rate is unchanged, so the output rate is the
same, and the specification allows 01 beats anywhere. A raster pair used
four slot adders, now two. In the tile buffer the queue prefetch has two
entries instead of three, the descriptor travels as the 32-bit queue word,
and the lost report's tag sits under descriptor bits 63:48.

## Checks

| Command | Result |
|---|---|
| `make -C tests/tile check` | 29 passed, 0 failed, planted rotation fault caught |
| `make -C tests/level check` | 23 passed, 0 failed, planted zeroing fault caught |
| `make -C tests/top check BUILD=build/buffers/top SCENARIOS="clean faults full_rate_4x4 stall_256 resets"` | 5 passed, 0 failed |
| `make -C flow/yosys units` | both units pass, 17 EBR each |

The top-level run used HEAD 6a644d4 with the changes of other units then in
the working tree. In full_rate_4x4 the outbound high-water mark reads 5
words against 6 before, and the inbound mark is 34 words in both.

## Failures on the way

A lost report whose count had bits 11:10 set left the tile buffer with
`last` clear, because the beat's `last` came from a group counter loaded
from those bits. The tile testbench now sends lost counts up to 65,535, and
the baseline RTL fails it (19 of 796 lost checks). The report now always
carries `last`.

The per-bank masks were first an unpacked array, which Yosys inferred as a
memory, and the build check refused the unit with 4 `$memrd_v2` and 8
`$memwr_v2` cells. They are a packed array now. The masks and counters were
then cleared while the unit's first flop after reset was low, which lost an
ECC_INJECT write in the first cycle after reset (secded_single and
secded_double failed). A write in that cycle now takes priority.

Keeping level groups in raster order of the grid, with the order compared as
a key of the grid position, came out 67 LUT4 larger and was dropped.

## Not checked

The full image was not synthesized, so the savings in it are the sum of the
unit figures. Seed 3 was not run. Equivalent edits moved the LUT4 count of a
unit by up to 43, which is ABC's variation on these netlists. The ports are
not constrained out of context. The synchronous clears rely on the core reset
spanning a clock edge, as the reset synchronizer gives, and no assertion
checks it.

A skew of row plus group column mod 2 would keep both properties that the
skew is for and halve the rotations. A synthesis of that variant gave 162
LUT4 less in the tile buffer and 410 less in the level buffer. It changes
the fix of review finding R1, so it was not made.

## Second reduction

The image still did not fit the device with room for placement, so both
units were cut again with their behaviour at the ports unchanged, cycle for
cycle.

### Runs

Before: the files of HEAD 886af8d. After: the changed files. Both were
measured with `make -C flow/yosys units` and `make -C flow/yosys timing`,
which runs `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 72 --seed 1` on each netlist. Seed 2 was run by
hand with the same command. These runs use the default placer, so the
seed figures do not compare with the static placer figures above.

| Unit | LUT4 | CCU2C | LUTs | FF | EBR | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|---|---|
| Tile buffer, before | 2,872 | 149 | 3,170 | 1,947 | 17 | 74.31 | 73.21 |
| Tile buffer, after | 2,871 | 126 | 3,123 | 1,947 | 17 | 90.42 | 93.41 |
| Level buffer, before | 2,348 | 134 | 2,616 | 1,292 | 17 | 76.19 | 73.03 |
| Level buffer, after | 1,906 | 76 | 2,058 | 1,331 | 17 | 75.97 | 80.35 |

The two instances of each save 94 and 1,116 LUTs in the image, 1,210 in
all. The level buffer meets the aim of 500 less per instance with 558. The
tile buffer misses the aim of 600 by far, with 47.

```
level: EBR 17, DSP 0, LUT4 1906, FF 1331
Info: Max frequency for clock 'clk': 75.97 MHz (PASS at 72.00 MHz)
Info:   clk-to-q  5.05  5.05 Source g_bank[3].bank.ram.g_tile[3].tile.tile.DOB12
Info: 6.92 ns logic, 6.24 ns routing
```

### Cause and fix

The level buffer's write undid the skew with a 4:1 multiplexer indexed by
the rotation. Written as a rotation by two banks and then by one, it is 256
LUTs smaller. An earlier trial of this change gave nothing, so the result
depends on the logic around it and was measured in place.

On the read, a scan word took its lanes from the rotated rows through a
select on scan and half, followed by the zeroing of levels past K, about
five LUTs per output bit. The second half of a scan group is now read with
the rotation increased by 2 (horizontal and vertical) or 3 (diagonal), which
lines its lanes up with those of the first half and of the raster word. An
exhaustive search over the six offsets found this choice among the best,
with 30 sources over the eight output columns where there were 40. Each
column is an OR of its sources, each gated by a flop that also carries the
keep and written conditions, so the zeroing costs nothing in the data path.
This saved about 200 LUTs and added 16 flops.

Yosys maps every sum and magnitude compare to a carry chain, and chains of
two or three CCU2C were spent on compares of four bits, two-bit sums and
masks built as `(1 << size) - 1`. These are now bit logic or tables. The
largest case was the lane compare of the raster keep, eight four-bit compares
per cycle, which is now a 16-bit mask of kept positions loaded with the TU.
The count of a TU's level words, its decrement and the record address
decrement were replaced by a table and a registered copy of the pointer.
This took 58 CCU2C from the level buffer and 23 from the tile buffer.

The tile buffer's area is in its data path. The four decoders, the reorder,
the steering of the coded pair and the pairing of words are each close to
one LUT per bit for each selection they make (Memories, clock gates and
buffers, section Resources and timing). Merging the scan permutation with
the second rotation step, or with offsets per scan, was counted for every
lane and never needs fewer sources than the two steps do. A larger cut
needs a change of the skew, such as the mod 2 variant above, which the
review fix does not allow.

### Checks

| Command | Result |
|---|---|
| `make -C tests/tile check` | 29 passed, 0 failed, planted rotation fault caught |
| `make -C tests/level check` | 23 passed, 0 failed, planted zeroing fault caught |
| `make lint` | passes, no warning from the tile or level buffer |
| `make -C flow/yosys units` | both units pass, 17 EBR each |
| `python3 scripts/check_docs.py` | 19 passed, 0 failed |
| `make -C tests/top check BUILD=$PWD/build/buffers/top JOBS=2 SCENARIOS="clean stall_256 full_rate_4x4"` | 3 passed, 0 failed |

The tile and level testbenches report the same number of checks in every
case as the files of HEAD do. The top-level run used the working tree with
the changes of other units then in it. In full_rate_4x4 the high-water marks
read 34 words inbound and 5 outbound, as before.

The zeroing is now in the source enables, so the planted zeroing fault of
the level testbench drops the keep term from them. It fails the scan and
raster checks.

### Failures on the way

The first form of the write rotation selected each bank's row with a loop
over the four rotation values, which made the level buffer 247 LUT4 larger.
The two-step rotation replaced it. The kept-position mask first used `<=`
and built 16 carry chains (18 CCU2C more), before it was written as
`at_most`. A population count as a table (15 LUTs more), and the scan
permutation of both units written as a case on the scan (46 and 19 more),
were dropped.

### Not checked

The full image was not synthesized, so the savings in it are the sum of the
unit figures. Seed 3 was not run. The level buffer's critical path now
starts at the 5.05 ns clock-to-out of a bank read and passes the tag compare
into the source enables, with 0.7 ns of slack on seed 1. ABC moves the LUT4
count by tens of LUTs for equivalent edits.

## Third reduction, outbound depth and pointer registers

The full image used 74,280 of 83,640 LUT cells and 184 of 208 EBR, and its
only routed run missed rx_sclk on a read pointer synchronizer of an inbound
bridge whose last stage sat far from its decode. This round halved the
outbound FIFOs, registered every synchronized pointer once more and cut
logic in the tile buffer, the level buffer and the speed bridge.

### Runs

Before: the files of HEAD b33560d. After: the changed files. The buffers
were measured with `make -C flow/yosys units` and `make -C flow/yosys
timing` (seed 1, default placer), and seed 2 by hand with the same command.
The bridge was synthesized with each module alone and then summed, as the
full image counts it, and timed with `make -C tests/bridge timing` (heap
placer, seeds 1 and 2, link clocks at 160 MHz and the core at 72 MHz).
LUTs count LUT4 once and CCU2C twice.

| Step | LUT4 | CCU2C | LUTs | FF | EBR |
|---|---|---|---|---|---|
| Bridge, before | 1,074 | 190 | 1,454 | 1,356 | 16 |
| outbound FIFO of 1,024 words, pointer registers, settle count of 5 | 1,041 | 189 | 1,419 | 1,408 | 12 |
| room compare of the write level as bit logic | 1,054 | 177 | 1,408 | 1,408 | 12 |
| inbound tail on one subtractor | 1,029 | 162 | 1,353 | 1,408 | 12 |
| settle counts as shifts of ones | 1,029 | 154 | 1,337 | 1,416 | 12 |
| Tile buffer, before | 3,102 | 126 | 3,354 | 1,934 | 17 |
| one base adder and one index incrementer in the word parse | 3,085 | 120 | 3,325 | 1,934 | 17 |
| freed slots loaded from the read base | 3,060 | 114 | 3,288 | 1,935 | 17 |
| Level buffer, before | 2,432 | 76 | 2,584 | 1,331 | 17 |
| released slots, released TUs and stored records loaded from other counts | 2,427 | 60 | 2,547 | 1,333 | 17 |

| Unit | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| Tile buffer, clk (MHz) | 90.56 | 101.36 | 88.74 | 94.99 |
| Level buffer, clk | 75.40 | 83.70 | 75.05 | 77.33 |
| Bridge, rx_clk | 184.81 | 193.35 | 203.29 | 213.54 |
| Bridge, tx_clk | 198.93 | 194.78 | 169.95 | 183.72 |
| Bridge, core_clk | 134.77 | 153.49 | 136.39 | 142.29 |

The two instances of each unit save 132 LUTs in the tile buffers, 74 in the
level buffers and 234 in the bridges, 440 in all, and the bridges free 8
EBR, so the image holds 176 of 208. The aim was 1,500 LUTs, and it is missed
by far.

```
tile: EBR 17, DSP 0, LUT4 3060, FF 1935
level: EBR 17, DSP 0, LUT4 2427, FF 1333
seed 1: Info: Max frequency for clock   'rx_clk': 193.35 MHz (PASS at 160.00 MHz)
Info:   clk-to-q  0.46  0.46 Source u_inbound.g_bank[0].u_bank.rptr_gray_wside_TRELLIS_FF_Q_10.Q
Info: 1.71 ns logic, 3.46 ns routing
```

### Cause and fix

The outbound FIFO's high-water marks were 5 to 7 words of 2,048 in every
run. Its depth only has to cover the longest time that the transmit link
refuses one candidate, 850 tx cycles, in which the core side writes at most
765 words (speed bridge, outbound depth). Banks of 512 x 72 take two EBR
each, so a bridge now holds 12 EBR where it held 16. The inbound FIFO keeps
2,048 words, because the specification's 210 us of a single candidate at
the full link rate rests on it.

Each synchronized gray pointer now passes one more register before any
compare or decode, so the synchronizer's last stage drives a single flop.
The rx_clk path that limited the routed image now starts at that register,
5.2 ns with 1.71 ns of logic on seed 1. The reader sees a cleared write
pointer one cycle later after a flush, so the settle count of each FIFO side
went from 4 to 5 cycles, which keeps the reopening margin of five read
cycles against one write cycle.

The remaining savings came from adders. The tile buffer's word parse built
two base adders and two index incrementers, one per word of a pair, though
at most one TU ends in a cycle. The release counts of both buffers were
adders of their own, while the reader's counts already stand past a TU when
its last issue is made, because the next TU is not taken before that cycle.
The bridge compared each bank's write level with a constant on a carry chain,
counted its settle cycles on adders and tracked the inbound TU with three
subtractors and a compare.

### Checks

| Command | Result |
|---|---|
| `make -C tests/tile check` | 46 passed, 0 failed, planted rotation and index cast faults caught |
| `make -C tests/level check` | 37 passed, 0 failed, planted zeroing and index cast faults caught |
| `make -C tests/bridge check` | 112 passed, 0 failed, all nine planted faults caught |
| `make -C flow/yosys units` | both units pass, 17 EBR each |
| `make -C tests/top check BUILD=... MODEL_BUILD=... JOBS=3` | 12 passed, 0 failed, no known miss |
| `make -C tests/host check`, `make -C tests/trace check`, `make -C tests/tx_link check` (users of the shared FIFO and handshake) | 4, 127 and 48 passed, 0 failed |
| `scripts/check_crossings.py` on the bridge's out-of-context netlist | 9 groups, 0 failed, before and after |
| `python3 scripts/check_docs.py` | 20 passed, 0 failed |
| `make lint` | passes, no warning from the buffers or the bridge |
| four-state run of the elaborated top level (`vvp elab.vvp +end_us=80`, by hand) | PASS, no unknown control output over 80 us; the planted runs of that test were not repeated |

The bridge testbench now also checks the outbound mark when both FIFOs are
held full (1,023 and 1,024 words in the three runs, with core_out_ready low)
and bounds it by 1,028 for the whole run. The check fails on the planted
`no_full` fault with a mark of 2,046. The inbound mark at full stays at
2,052 words. In the top-level full_rate_4x4 case the inbound marks read 34
words as before and the outbound marks 10, against 5 before, because the
synchronized read pointer is a core cycle older and the tx side reads about
two words in a core cycle.

The full-length run of one 1080p luma frame of 4x4 TUs per candidate at the
full link rate (`make -C tests/top full-length`, 655 s) passes, with every
one of 129,600 TUs per candidate exact, inbound marks of 34 and 39 words as
before and outbound marks of 10 words on both bridges.

```
full_rate_4x4: register 0301 = 0000000a
full_rate_4x4: register 0311 = 0000000a
full_rate_4x4: candidate 0, 129600 TUs sent, 129600 records expected, 129600 out, 129600 exact
full_rate_4x4: 259210 passed, 0 failed
```

### Failures on the way

A first form of the bridge tail took the words of a cycle, the fillers and
the record length off the count with one subtractor on both sides. On the
tx side the mux of the word's flags then sat in front of the carry chain,
and tx_clk fell to 154.61 MHz on seed 2, below its 160 MHz target, while
the outbound tail saved nothing. The outbound tail keeps its two adders.
Icarus refused the first form's function with an output argument, which
Verilator and slang accept.

A 33-bit sum with a mux to all ones for the saturating error counters came
out 30 LUT4 larger and was dropped, and so was the scan-to-raster
permutation of the level buffer's write placed before the write register
(19 LUT4 less, within ABC's variation). Two larger changes were counted and
not built. Permuting the columns of each word on the tile buffer's write, so
that every output lane reads one column whatever the scan, would save about
64 LUTs on the read and cost up to 128 on the write. Picking the level
buffer's output columns straight from the banks, without the rotation,
needs 96 sources over the eight output columns where the rotated rows need
30.

### Not checked

The full image was not synthesized, placed or routed, so the savings in it
are the sum of the unit figures, and whether the pointer registers close
rx_sclk there is not known. The register behind each synchronizer and the
settle count of 5 are margins that a zero-skew simulation cannot show, and
the outbound depth rests on the transmit link's documented merge bound of
three blocks, which no test drives to its limit. Seed 3 was not run.
