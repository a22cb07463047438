# Top-level case single_burst_32x32: a lone candidate's burst of 32x32 TUs

The specification's core-side rates say that the inbound FIFO and block store of a candidate absorb about 210 us of that candidate alone at the full link rate before a block is refused. The case sends far less than that. Candidate 0 sends 24 TUs of 32x32 (6,168 payload words) in 25 blocks, 24 of 256 words and one of 24, back to back from the word after a training marker, so the burst lasts 51.8 us with no idle word or training burst inside it. Candidate 1 is idle and the downstream is always ready. The testbench checks that the words sent are exactly this burst, that the receive check saw all 25 headers and refused none, that receive counters 1 to 8 of both candidates read 0 and counter 0 reads the blocks sent, and that all 24 TUs leave in order, neither lost nor damaged, equal to the model's levels, costs and last positions.

The runs used the testbench binary alone (`+scenario=single_burst_32x32 +seed=1`). For the RTL of 51a9be9 the testbench was built from a copy of the RTL at that commit, without the probe of `block_overrun`, which that RTL does not have.

| RTL | Result | Blocks refused | Inbound high-water | TUs exact | Wall time |
|---|---|---|---|---|---|
| 51a9be9 | fail, 29 checks | 8 of 25 | 59 words | 1 of 24 | 52 s (stops at the 1 ms wait) |
| current | pass, 155 checks | 0 | 584 words | 24 of 24 | 13 to 17 s |

```
FAIL single_burst_32x32: register 0110 reads 00000011, expected 00000019 under ffffffff
FAIL single_burst_32x32: register 0114 reads 00000008, expected 00000000 under ffffffff
FAIL single_burst_32x32: register 0115 reads 00000008, expected 00000000 under ffffffff
FAIL single_burst_32x32: register 0116 reads 00000007, expected 00000000 under ffffffff
FAIL single_burst_32x32: register 0118 reads 00000008, expected 00000000 under ffffffff
FAIL single_burst_32x32: no block refused, 8 and 0 were
single_burst_32x32: candidate 0, 25 headers over 51.6 us, 8 refused; inbound high-water 59 words
FAIL single_burst_32x32: candidate 0 no loss or damage expected, tag 1
```

On 51a9be9 the inbound FIFO never came near full, so the refusals came from the block store side of the receive link and not from the core-side rate. On the current RTL the high-water mark of 584 words after 51.6 us matches the 12 M words/s by which 120 M words/s in exceeds 108 M words/s out.

The check was seen to fail on two planted inputs in a scratch copy of the testbench, built on the current RTL: an expected overflow count of 1 for candidate 0 (`register 0118 reads 00000000, expected 00000001`), and one coefficient bit of TU 5 flipped on the wire but not in the expected input (`candidate 0 levels and record of tag 5`). Each gave one failure.

The whole `make -C tests/top check JOBS=3` on the current RTL took about 2 min, and 28 of its 30 runs passed, with single_overflow_onset and resets the two listed misses.

Only seed 1 was run. After a refused block the comparison pairs outputs with inputs by position, so on 51a9be9 the messages after the first loss name the wrong input. The netlist build has no probe of the receive check, so there the case rests on the counters and the outputs alone, and it is not in the netlist scenarios.
