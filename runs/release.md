# Release run of 60e49c3

`make release PNR_TIME_LIMIT=220m` was run on a clean checkout of 60e49c3,
whose RTL, synthesis flow and floorplan are those of 5b01ec2, in a folder
other than the one in which the image of 5b01ec2 had been routed. The
time limit per seed is the one of the earlier seed runs; the release default
is 5 hours.

| Stage | Result | Wall time |
|---|---|---|
| lint | pass | 6 s |
| CI suite (`make test`) | pass, 27 passed, 0 failed | 808 s |
| refused-block wrap at full length | pass, 65,536 blocks of candidate 0 refused in a row and the next admitted; candidate 1 with no damaged or lost TU (56 and 526 on 5267056) | 4,726 s |
| 4x4 at the full link rate, 129,600 TUs per candidate | pass, every TU exact, inbound marks 34 and 39 words, outbound 10 and 10 | 418 s |
| coverage | failed at once, run again by hand: pass, 92.3% | 96 s |
| netlist smoke | failed at once, run again by hand: pass, clean 50 checks, registers 2,038 | 1,469 s |
| four-state run | pass, 4 passed, its 3 planted faults caught | 45 s |
| place and route, seeds 2, 1, 3 and 4 | pass, seeds 2 and 3 meet every check, so the release bar is met | 13,217 s |
| bitstream of seed 2 | pass, 1,886,385 bytes, the same bytes as the earlier seed 2 run of 5b01ec2 | 4 s |

The coverage and netlist smoke stages failed on `mkdir` before running,
because `make release` handed its build folder to the release script as
`BUILD` in the environment, which the top-level testbench's makefile took
as its own folder and so built its binary as `build/tb_top`. The release
script now takes the folder as an argument, and both stages were run by hand
on the same checkout with `make coverage` and `make netlist-smoke`. The CI
stage had also written every unit's logs into `build/` itself, and passed.
The frame run of the top level (`full-length-frame`) came after 60e49c3 and
is not part of this run.

## Place and route

Synthesis gave the same netlist as the runs of 5b01ec2 (123,701 cells, the
same names, types, parameters and connections; only the source paths of the
attributes differ) and packed into 66,878 LUT cells and 178 DP16KD. The
placement logs of seed 2 agree line by line with those of 5b01ec2 except the
netlist checksum, which covers the attributes, and the routed images of
seeds 2 and 3 are identical to those of 5b01ec2 (`cmp` of the text
configurations), so their figures repeat:

```
clock            target  seed 2   seed 3
clk_core           54.0    57.79    59.30
rx_sclk           120.0   137.29   135.10
tx_sclk           120.0   146.41   123.20
clk_sdram         125.0   135.69   148.68
clk_usb           100.0   119.22   118.88
hold                    0 violations
crossings               2021 arcs, 0 failed
buses                   34, skew 5.64 ns (seed 3: 2.60 ns)
pad routes              0 failed
```

Seed 1 was stopped at the time limit with 79,298 arcs left after 10,120 s
of routing (87,400 after 9,611 s in the earlier run, which was stopped
sooner). Seed 4 spent about 170 minutes in strict legalisation, where the
earlier run had been stopped after 79 minutes, and was stopped at the time
limit with 133,017 arcs left after 1,779 s of routing. The release bar, the
committed seed and one other, is met by seeds 2 and 3:

```
release bar: seed 2 met, 1 of 3 other seeds met, met
```

The summary's table printed the stopped seeds' status across the next
column. Its run row now gives "time limit 220m", and the failure lines below
the table keep the full text.

## Not met or not checked

The release default of 5 hours per seed was not used. The coverage and
netlist smoke stages passed only when run by hand after the release script
had ended them. The bitstream was not loaded on a device.
