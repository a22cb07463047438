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
