# Top-level testbench: every TU accounted for, and cases for four defects at the pins

All runs were made on the RTL of 51a9be9 with `make -C tests/top check JOBS=3` or with the testbench binary run alone (`+scenario=name +seed=1`).

## The accounting check

The tolerant cases (clock_stop, short_stop, resets, stall_256) let any lost report, damaged record or downstream tag gap pass and matched every other output by content against any of the next 400 inputs. Only the last quarter of the inputs had to arrive. A TU of the first three quarters that never left failed nothing.

The testbench now walks the words that the upstream sent, block by block, against the input TUs. That gives each input its upstream epoch (the restarts before it), the tag that the transmitter stamped on it and the block that carried its descriptor. A probe on the receive check records every block it accepts by candidate, restart epoch and sequence number, and a probe on the outbound bridges records every result that reached them. Each input whose descriptor block left the upstream whole (its trailer 32 words or more before a clock stop) or was accepted by the check must leave exact, completed as damaged, named by a lost report of the device, or fall in the downstream tag gap that follows a transmit restart, and then only if its result had reached an outbound bridge. Outputs are matched by tag within an upstream epoch, and only where the upstream restarts does the content of a record decide which epoch it belongs to. The check also fails a TU accounted for twice, an output that names no TU sent, and a TU pushed after the recovery that is not exact. The receive check accepts a block 13 words after its trailer leaves the upstream (probe of `count_accepted` against the wire word count), so the 32-word margin covers the receive pipeline.

| Case | Before | After |
|---|---|---|
| clock_stop | pass | pass: 119 and 115 exact, 1 and 1 damaged, 4 of candidate 1 in the block cut by the stop, 0 unaccounted |
| short_stop | pass | pass: 52 and 46 exact, 1 and 1 damaged, 67 and 69 reported lost, 0 unaccounted |
| resets | pass | fail: 79 and 81 of 120 unaccounted |
| stall_256 | pass | pass: 700 and 700 exact by tag |
| table_commit | pass | pass (in order by tag, no loss allowed) |

```
FAIL resets: candidate 0 every TU exact, damaged, reported lost or in a transmit restart's gap, 79 unaccounted: inputs 11 to 11 (epoch 0, tags 11 to 11, block accepted by the receive check); inputs 12 to 89 (epoch 0, tags 12 to 89, block not accepted)
FAIL resets: candidate 1 every TU exact, damaged, reported lost or in a transmit restart's gap, 81 unaccounted: inputs 9 to 89 (epoch 0, tags 9 to 89, block not accepted)
```

The rx reset of the resets case clears the block stores and the expected tags, so the TU held in the store and every TU sent while the link retrains leave unreported. The first version of the check let a transmit restart's downstream gap account for any tag from the last output before it, and so took those 79 TUs as lost to the later tx reset. The gap now accounts only for results seen at an outbound bridge. clock_stop and short_stop meet the check on seeds 1 to 4, because their stops do not fall while an accepted block is being released.

The check was seen to fail on a planted drop: with `+plant_drop` the comparison skips the first exact output of candidate 0 from the second quarter of the inputs whose block the receive check accepted.

```
stall_256: planted drop of input 175 of candidate 0 from the comparison
FAIL stall_256: candidate 0 every TU exact, damaged, reported lost or in a transmit restart's gap, 1 unaccounted: inputs 175 to 175 (epoch 0, tags 175 to 175, block accepted by the receive check)
clock_stop: planted drop of input 30 of candidate 0 from the comparison
FAIL clock_stop: candidate 0 every TU exact, damaged, reported lost or in a transmit restart's gap, 1 unaccounted: inputs 30 to 30 (epoch 1, tags 7 to 7, block accepted by the receive check)
```

## Cases for four defects

| Case | Input | Result on 51a9be9 | Time |
|---|---|---|---|
| rx_stop_in_release | 500 TUs of candidate 0, then tags 500 to 511 in one 60-word block, clock stopped 24 words after its trailer for 5 us | fail: 11 of 12 unaccounted, 1 damaged | 20 s |
| short_blocks_behind_long | six 32x32 TUs of candidate 0, each a first block of 200 to 249 words, 4 to 8 blocks of 1 to 3 words and the rest | fail: 15 blocks refused, 5 TUs damaged, 1 missing | 16 s |
| usb_reset_strobes.1 to .4 | 8 ECHO commands in the FT601 and TXE_N low from power-up, board reset 2 us, random power-up state | fail on all four | 1 s each |
| usb_reset_late_clock.1 and .2 | as above, usb_clk starting at the release | fail on both | 1 s each |
| trace_high_water_reset.1 to .4 | board reset 2 us without the receive clock, HIGH_WATER read | fail: 3,136, 2,495 and 2,403, and state 3 stops at the USB control's assertion | 1 s each |

```
FAIL rx_stop_in_release: candidate 0 every TU exact, damaged, reported lost or in a transmit restart's gap, 11 unaccounted: inputs 501 to 511 (epoch 0, tags 501 to 511, block accepted by the receive check)
FAIL short_blocks_behind_long: register 0118 reads 0000000f, expected 00000000 under ffffffff
FAIL usb_reset_strobes: WR_N low at 0.001 us, while the usb domain is in reset
FAIL usb_reset_strobes: word written to the FT601 at 0.005 us, while the usb domain is in reset
FAIL usb_reset_late_clock: word written to the FT601 at 2.000 us, while the usb domain is in reset
FAIL trace_high_water_reset: register 040a reads 00000c40, expected 00000000 under ffffffff
[176000000] %Error: rdoq_usb_control.sv:193: Assertion failed in tb_top.dut.host.usb.control: rdoq_usb_control: strobe pad register differs from its fabric copy
```

The power-up runs use `+verilator+rand+reset+2` with Verilator seeds 1 to 4. Verilator applies an asynchronous reset only at an edge, and a reset asserted from power-up has none, so every flop kept its random state until its clock ran. The first runs failed for that alone: the trace ring's assertion fired at the first clk_sdram edge. The testbench now drives each domain reset and the usb and core opens through one edge at power-up. With the USB pad registers of a scratch copy of the RTL reset directly by the USB FIFO's reset, and HIGH_WATER held while the record FIFO is closed, all ten power-up runs passed. A version of that copy whose pads took their reset from an arrival register reset by the FIFO's reset still failed, because that register gets no edge when it powers up low. Verilator's `--x-initial-edge` was tried instead. It stopped the runs from three of the four power-up states at time 0, on assertions in the receive training and the engine that its edges from a random state trip, and in the fourth HIGH_WATER read 0 on the unchanged RTL, so it hid the defect.

The whole check takes 2 min 45 s at JOBS=3 (7 min 50 s of CPU, the longest case 73 s), 15 of 29 runs pass and 14 are listed misses.

## Not checked

The netlist build compiles the acceptance and outbound probes out, and the tolerant cases are not run on the netlist. At JOBS=6 the whole check ran in 84 s on 95d3bfe, with the testbench already built.

## After the mends

On the RTL of 95d3bfe, `make -C tests/top check JOBS=6` passes 28 of 30 runs (single_burst_32x32 added meanwhile), with two listed misses. rx_stop_in_release, short_blocks_behind_long, the six USB power-up runs and the four HIGH_WATER runs pass. resets still fails, with 78 and 81 of 120 unaccounted, all of them in blocks sent before the link realigned after DOMAIN_RESET bit 0, because the rx reset still clears the expected tags; the TU of the accepted block now leaves. single_overflow_onset refuses its first block 125.3 us into the overload.

```
FAIL resets: candidate 0 every TU exact, damaged, reported lost or in a transmit restart's gap, 78 unaccounted: inputs 12 to 89 (epoch 0, tags 12 to 89, block not accepted)
FAIL resets: candidate 1 every TU exact, damaged, reported lost or in a transmit restart's gap, 81 unaccounted: inputs 9 to 89 (epoch 0, tags 9 to 89, block not accepted)
```
