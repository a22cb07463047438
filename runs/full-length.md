# Full-length runs: refused-block wrap and 4x4 at the full link rate

Two cases that CI runs shortened were run at full length on commit 923f596
with the testbench changes below, and the 4x4 case again after the level
buffer change that its failure led to. The first runs changed nothing under
`rtl/`. The builds were made outside the tree, and no more than four
simulations or compile jobs ran at a time.

## Refused-block sequence wrap

The CI case refused_wrap holds candidate 0's bridge until one block is
refused, and then makes the transmitter skip 65,535 sequence numbers, so
that the next block's number matches E(0) after a single refusal. The
plusarg `+refused_blocks=N` now sets the length of the refused run. After
the first refusal the transmitter skips (65,536 - N mod 65,536) mod 65,536
numbers, so N = 1 is the CI case as before and N = 65,536 skips none, which
is the stream of `tests/cases/link/refused_blocks_seq_wrap.txt`. For N above
1 the stream grows by 9 TUs per refused block (a 256-word block carries 8.5
on average) and the time-out by 10 us per refused block. The testbench also
records the run of refusals and the decision on the next header of
candidate 0, and fails unless exactly N blocks were refused in a row and the
next one was admitted. Every other check is the one of the CI case: every
output word against the reference receiver, which follows the receiver's
admissions, and the counters against the reference totals.

```
make -C tests/rx_link full-length BUILD=<build>/rx_link MODEL_BUILD=<build>/model
```

The full-length run passes. It took 9,160.62 s (2 h 33 min) of wall time
for 302 ms simulated, at 33.4 us a second, and 1.2 GB of memory:

```
     missing blocks: saturated, reference 2147450940
     TUs damaged: 57
     TUs lost: 30998
     overflow drops: saturated, reference 65595
     blocks of candidate 0 refused in a row: 65536, next block admitted, 65536 refused in all
     candidate 0: 1077253 words, 35664 TUs, 1 damaged, 30472 lost
     candidate 1: 17887041 words, 589898 TUs, 56 damaged, 526 lost
PASS refused_wrap
```

| Refused in a row | Sequence numbers skipped | Result | Simulated | Wall time |
|---|---|---|---|---|
| 1 (CI) | 65,535 | pass | 387 us | 15.1 s |
| 256 | 65,280 | pass | 2 ms | 47.4 s |
| 2,048 | 63,488 | pass | 10 ms | 247 s |
| 65,536 | 0 | pass | 302 ms | 9,161 s |

The lost TU count of candidate 0 is far below the 556,000 or so TUs of the
refused blocks. Lost reports name TUs by 16-bit tag, so the count can only
be taken modulo 65,536, and the reference counts the same way. That
behaviour was not looked into further.

## 4x4 TUs at the full link rate

The scenario full_rate_4x4 sends 4x4 TUs of the model's small stimulus on
both candidates at the full link rate in blocks of 256 words, reads the four
bridge high-water marks and compares every TU with the model. The plusarg
`+tus=N` sets its length (400 by default), and the wait for the last record
is 200 ns per TU once that is above 3 ms. `make -C tests/top full-length`
runs it with `FULL_TUS=129600`, one 1080p frame of luma 4x4 TUs per
candidate. The stimulus alternates luma and chroma TUs drawn from small
synthetic planes and defines no frame, so the luma count 1920 x 1080 / 16
was used, rather than the 194,400 groups of a 4:2:0 frame in the
specification's link load. The larger figure was not run, because the run
fails after 3,737 TUs.

```
make -C tests/top full-length BUILD=<build>/top MODEL_BUILD=<build>/model
```

| TUs per candidate | Result | Inbound high-water, bridge 0, 1 (words) | Outbound | Simulated | Wall time |
|---|---|---|---|---|---|
| 400 | pass, 400 of 400 exact on each candidate | 34, 34 | 5, 5 | 124 us | 8.8 s |
| 2,000 | pass, 2,000 exact on each | 711, 710 | 5, 5 | 294 us | 25.2 s |
| 3,000 | pass, 3,000 exact on each | 1,632, 1,680 | 5, 5 | 394 us | 31.2 s |
| 4,000 | fail, 3,950 records, 3,737 exact on each | 2,052, 2,052 | 6, 5 | 6,074 us | 433 s |
| 129,600 | fail, 106,212 and 106,164 records, 3,737 exact on each | 2,052, 2,052 | 6, 6 | 28,994 us | 1,992 s |

The runs at 400 and 4,000 TUs were the speed measurement. The simulation
runs at 12 to 15 us a second, so a passing full-length run would have
taken about 13 minutes for its 11 ms of traffic. The failing run waits out
its limit of 25.9 ms for the last record and took 33 minutes. Its log
(the first failures and the summary):

```
full_rate_4x4: register 0300 = 00000804
full_rate_4x4: register 0301 = 00000006
full_rate_4x4: register 0310 = 00000804
full_rate_4x4: register 0311 = 00000006
FAIL full_rate_4x4: high-water mark 0300 read and below the FIFO depth
FAIL full_rate_4x4: high-water mark 0310 read and below the FIFO depth
FAIL full_rate_4x4: candidate 0 TU 3737 tag 3737
FAIL full_rate_4x4: candidate 0 record count 106212 against 129600
full_rate_4x4: candidate 0, 129600 TUs sent, 129600 records expected, 106212 out, 3737 exact
FAIL full_rate_4x4: candidate 1 record count 106164 against 129600
full_rate_4x4: candidate 1, 129600 TUs sent, 129600 records expected, 106164 out, 3737 exact
full_rate_4x4: 7480 passed, 204906 failed
```

The inbound high-water mark grows with the length of the run, and the
inbound FIFO (2,048 words) fills after about 3,700 TUs. From then on TUs
are lost. The CI length of 400 TUs cannot show it, because the tile
buffer's descriptor queue of 256 TUs takes up the backlog first and the
inbound mark stays at 34 words.

To find the limit, a scratch copy of the testbench outside the tree counted
the states of engine 0's input in every core cycle of the 4,000-TU run.
From 100 to 400 us (16,200 core cycles) the engine took 2,884 groups, one
every 5.6 cycles, while the receive link handed 17,321 words (about 3,464
TUs) to bridge 0. The tile buffer offered a group in every one of those
cycles, and the engine held grp_ready low in 13,316 of them (82%). The
level buffer held lvl_ready low in 2,664 (16%). A 4x4-only stream therefore
gets about 9.6 M TUs a second through an engine, against the 11.664 M
groups a second of 1080p60 and the three cycles per 4x4 TU (one group and
two idle cycles) in the specification's core-side rates. R1 is not met at
full length on that commit. The cause is in the next section.

## 4x4 at full length after the level buffer fix

The cycles per TU were then measured on the engine with its real level
buffer in a scratch harness outside the tree (4,000 4x4 TUs, the output
always ready). The level buffer held `lvl_ready` low in every cycle after a
commit, because the result record is written to its 36-bit record store as
two halves in the two cycles after the commit. A 4x4 TU puts three beats on
the level port (its group write, the fix-up write and the commit), so the
port took at most three beats in four cycles. The engine's output queue
then gained a beat on every TU, its credit (`room`, at most 4 beats queued
against a loop of about 26 cycles) closed the input for 34 cycles about
every 13 TUs, and the queue ran dry after each stop. The harness gave 5.609
cycles per TU, the same as the top-level run, with `lvl_ready` low once per
commit (3,991 times in 4,000 TUs) and `grp_ready` low for 2.00 cycles per TU
of the designed gap and 2.61 of credit. With `lvl_ready` held high it gave
2.999.

Only a second commit would meet the first one's record halves on the
store's write port, so `lvl_ready` is now low after a commit only when the
offered beat is another commit (`rdoq_level_buffer`, in the commit that
adds this section).
The harness then gives 2.999 cycles per TU. The full-length run on that RTL:

```
full_rate_4x4: register 0300 = 00000022
full_rate_4x4: register 0301 = 00000007
full_rate_4x4: register 0310 = 00000027
full_rate_4x4: register 0311 = 00000007
full_rate_4x4: level buffer 0 peak residency 3 TUs
full_rate_4x4: candidate 0, 129600 TUs sent, 129600 records expected, 129600 out, 129600 exact
full_rate_4x4: candidate 1, 129600 TUs sent, 129600 records expected, 129600 out, 129600 exact
full_rate_4x4: 259210 passed, 0 failed
ran in 632.09 s, 180272 kB
```

Every TU of both candidates is exact, the inbound high-water marks are 34
and 39 words of 2,048, the outbound marks 7, and the last record arrives at
11.03 ms. The CI checks with the change: `make -C tests/top check` 12
passed, 0 failed (the 400-TU case with inbound marks of 34 words),
`make -C tests/level check` 37 passed, `make -C tests/engine check` 70,383
passed. The new combinational path from the engine's queue head through
`lvl_ready` back to the engine's queue read has not been timed in a place
and route.

## Checks

| Command | Result |
|---|---|
| `make -C tests/rx_link check BUILD=<build>/rx_link MODEL_BUILD=<build>/model` | 19 passed, 0 failed |
| `make -C tests/top check BUILD=<build>/top MODEL_BUILD=<build>/model JOBS=3` | 12 passed, 0 failed, 2 min 8 s |

Every case log of both checks gives the same lines as the CI run of 3d08794
(case results, counters, records, registers, realignment times, epochs).
The refused_wrap log adds one line,
`blocks of candidate 0 refused in a row: 1, next block admitted, 1 refused in all`.
The top-level check used the testbench built at the start of this work
(`-o` on its binary), because other RTL files in the working tree were being
changed while it ran.

## Failures on the way

The first full-length wrap run stopped on the testbench's fixed time-out of
6 ms simulated, after 158 s. The time-out now grows with the refused run. A
trial with 2,048 refusals then failed a first form of the new check, which
counted every refusal of candidate 0 in the run: 7 more blocks were refused
about 0.6 ms after the refused run, near the end of the stream, and the
reference followed them. The check now counts only the run and the
decision that follows it, and the 2,048-block trial passes:

```
     blocks of candidate 0 refused in a row: 2048, next block admitted, 2055 refused in all
PASS refused_wrap
```

## Not run

The 4:2:0 frame of 194,400 TUs per candidate and other seeds than 1 (top
level) and 3 (receive link) were not run. `make release` calls both
full-length targets since commit 429d71a.

## Rerun on the RTL of 5267056

Both runs were made again on the RTL of commit 5267056, after the area work
on the engines, buffers, bridges and receive link, with other runs on the
same machine. `make -C tests/top full-length` passed in 618 s: 129,600 of
129,600 TUs exact on each candidate, inbound high-water marks of 34 and 39
words and outbound marks of 10 and 10 words of 1,024. `make -C tests/rx_link
full-length` passed in 9,598 s with the same outcome as before: candidate 0
reported 30,472 lost TUs and 1 damaged, candidate 1 526 lost and 56 damaged.

## Mixed-size 1080p frame at the 1080p60 rate

The scenario frame_1080p sends the model's frame stimulus (seed 1) through the
top level over the link and compares every TU with the model. The frame is a
1080p 4:2:0 picture of 194,400 groups per candidate. Candidate 0 carries 5,010
TUs, 2,933 of them 32x32, and candidate 1 carries 79,602, of which 76,040 are
4x4, so every size is present and candidate 1's tags wrap once. The run was
made on commit 60e49c3, whose RTL is that of 5b01ec2, with nothing under
`rtl/` or `model/` changed.

The upstream offers the frame at the 1080p60 rate. Each TU is pushed to the
testbench transmitter (blocks of up to 256 words, no idle words) at the link
word at which its last group is due, with 194,400 groups of each candidate in
2,000,000 words (16,666.7 us). That is 98.4 M words/s, 83% of the 118.4 M
words/s of payload capacity in the specification's Budgets, Link load. The
full link rate was not used. At that rate the candidates share the link until
candidate 0's 782,610 words are out, and candidate 1's last 74,592 words
(7,340 TUs, 6,994 of them 4x4) then fill the link alone for about 630 us. The
Core-side rates section allows a candidate of 4x4 TUs at most 75% of the link
over 150 us, so no upstream may send that stream.

Besides the exact comparison in tag order with no lost, damaged or missing
record, the scenario requires that the receive check saw every block sent and
refused none, that the receive counters read blocks accepted equal to blocks
sent and zero for counters 1 to 8 (with their acknowledge times), and that the
four bridge high-water marks stay below the FIFO depths of 2,048 words inbound
and 1,024 outbound. It also requires every result to leave the transmit link
within 225 us of its TU's offer, which puts the last result of the whole frame
within the frame period plus 225 us. The offer is the push to the upstream
transmitter and the result time is the release of the downstream block that
holds the record's last word, so both links and the upstream queue are inside
the measured time. The bound follows from what one candidate can hold ahead of
a result, counted in output words, because a record is the size of a
descriptor and no more level words leave than coefficient words arrive.

| Held ahead of a result, one candidate | Words |
|---|---|
| receive block store | 512 |
| inbound FIFO | 2,048 |
| tile buffer (1,024 groups) and descriptor queue (256 TUs) | 4,352 |
| level buffer (1,024 groups) and record store (256 TUs) | 4,352 |
| outbound FIFO | 1,024 |
| total | 12,288 |

With both candidates busy the transmit link alternates blocks, so a candidate
gets at least half of 118.4 M words/s, and 12,288 words take at most 207.6 us.
The upstream adds the TU's own block behind one of the other candidate and a
training burst (2 x 258 + 68 words, 4.9 us), and the transmit link may refuse
a candidate for 7.1 us. The sum, 219.6 us, was rounded up to 225 us, which
leaves about 5 us for the engine and crossing pipelines and the transmit
link's block close. The plusarg `+tus=N` cuts the frame to its first N TUs per
candidate, at the same group rate. CI runs the default of 100, which is offered
over 548.7 us, and `make -C tests/top full-length-frame` runs the whole frame
with `FRAME_TUS=79602`, the larger candidate's count.

```
make -C tests/top BUILD=<build>/tb_top MODEL_BUILD=<build>/model JOBS=4 check SCENARIOS=frame_1080p
make -C tests/top BUILD=<build>/tb_top MODEL_BUILD=<build>/model full-length-frame
```

| TUs per candidate | Result | Inbound high-water, bridge 0, 1 (words) | Outbound | Last result after the offer ends | Longest offer to result | Simulated | Wall time |
|---|---|---|---|---|---|---|---|
| 100 (CI) | pass, 100 of 100 exact on each | 34, 54 | 12, 12 | 11.7 us | 16.0 us | 644 us | 34.1 s |
| whole frame (5,010 and 79,602) | pass, every TU exact on each | 34, 57 | 249, 235 | 6.5 us | 21.5 us | 16.8 ms | 771 s |

The whole frame passes in real time, with its last result 218.5 us inside the
bound. Its log:

```
frame_1080p: whole frame, 5010 and 79602 TUs of 194400 and 194400 groups, offered over 16666.7 us
frame_1080p: level buffer 0 peak residency 46 TUs
frame_1080p: 22 register reads, 22 acknowledge times checked
frame_1080p: inbound high-water 34 and 57 words of 2048, outbound 249 and 235 of 1024
frame_1080p: headers seen 5923 and 15854 of 5923 and 15854 blocks sent, 0 and 0 refused
frame_1080p: last result out 16673.1 us after the frame start, 6.5 us after its end at 16666.7 us, margin 218.5 us to the bound of 225 us
frame_1080p: longest time from offer to result 21.5 us, candidate 0 TU 4110
frame_1080p: candidate 0, 5010 TUs sent, 5010 records out, 5010 exact
frame_1080p: candidate 1, 79602 TUs sent, 79602 records out, 79602 exact
frame_1080p: 253937 passed, 0 failed
ran in 770.83 s, 168584 kB
```

The outbound marks of 249 and 235 words are far above the 10 words of the
4x4 run at the full link rate. A large TU's level words reach the outbound
FIFO at up to two words per core cycle (108 M words/s), while the transmit
link gives each of two busy candidates about 59 M words/s. The marks stay
below the 765 words that the Core-side rates allow the core side to write
while the transmit link refuses a candidate.

With `+plant_drop` the scenario removes input 50 of candidate 0 from the model
side after the run. The 100-TU case then fails as it must, with 649 checks
passed and 51 failed and a non-zero exit:

```
frame_1080p: planted drop of input 50 of candidate 0 from the model side
FAIL frame_1080p: candidate 0 levels and record of tag 50
FAIL frame_1080p: candidate 0 every TU delivered
frame_1080p: candidate 0, 99 TUs sent, 100 records out, 50 exact
```

The timing checks were seen to fail in a copy of the testbench outside the
tree with the bound set to 10 us, where both failed with a margin of -1.7 us.
`make -C tests/top check JOBS=4` passed 31 of 31 cases in 2 min 26 s beside
the whole-frame run.

Only seed 1 and lane skew seed 1 were run. The offer is smooth, at a constant
group rate over the luma plane and then both chroma planes in the order of
the model's frame, so the bursts of an encoder that sends each CTU with its
chroma are not represented. The 225 us bound comes from buffer depths and is
loose, so a device that falls behind within its buffers still passes it. The
CI length holds only 32x32 TUs of candidate 0 and no chroma, and the tag wrap
of candidate 1 occurs only in the whole frame. No trace capture, table commit
or link fault runs during the frame, and `make release` does not yet call the
new target.
