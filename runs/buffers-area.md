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
