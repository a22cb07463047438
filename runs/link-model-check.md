# Link model check

Rumur 2025.02.02 (Debian package), checkers generated with `--threads 1 --pack-state off --deadlock-detection stuck` and built with `cc -O2 -mcx16 -pthread`, one core each. Command: `make -C formal/link model`.

## Receive rules as specified

The protocol model was first run with the receive rules exactly as the specification states them. It failed at once, and each failure was isolated by turning on the proposed rules one at a time, leaving one rule as written. Four failures remain as make targets that must keep failing.

```
protocol-restart-tag: violation found as expected, "TU released out of order, or an earlier TU vanished", 138 states, 244 rules fired in 0s.
protocol-restart-epoch: violation found as expected, "words of another TU joined to an open TU", 9901 states, 50650 rules fired in 0s.
protocol-retrain: violation found as expected, "coefficient word released as a descriptor", 1467 states, 4230 rules fired in 0s.
protocol-perr: violation found as expected, "protocol error counted for a correct sender (perr)", 245 states, 360 rules fired in 0s.
```

The shortest trace of the restart epoch case is four steps long:

```
Rule "send block", c: 0, len: 1, size: 1, f: CLEAN, err: false fired.
Rule "sender restart" fired.
Rule "send block", c: 0, len: 1, size: 1, f: DROP, err: false fired.
Rule "send block", c: 0, len: 1, size: 1, f: CLEAN, err: false fired.
```

The old stream's first block opens tag 0, the new stream's rst block is dropped, and its block 1 matches E(0), so the new coefficient word completes the old TU as good. The causes and fixes of all four are in the Link model check document, and each has a testbench case in `tests/cases/link/`.

The first run with the fixes still failed on the stored error bit at start-up, because E(c) is not set and the cleared bit was compared with the `perr` of a block whose predecessor had been dropped. The bit now starts unknown.

## Block check model

The first complete model (three TUs on candidate 0, two on candidate 1) ran past five minutes:

```
 7040000 states explored in 266s, with 35364230 rules fired and 3168642 states in the queue.
```

Idle words were then limited to the preamble and to a sender with nothing to send, and candidate 1 was cut to its last TU. With three TUs on candidate 0 the model then found a fault in the block admission, which had left only E(c) to reveal a refused block:

```
	protocol error counted for a correct sender
	5174968 states, 25320456 rules fired in 217s.
```

With bridge 0 held not ready, four blocks of candidate 0 were refused, the modulo-4 sequence number wrapped, and the next admitted block was taken as continuous. A refused block now sets a missed flag that makes the next admitted header a gap. Candidate 0 was cut to two TUs to finish in time, and the model passes:

```
check: pass, 585960 states, 3482570 rules fired in 110s.
```

A release stage that applied a restart while the old stream's last word still sat in the output register failed in the observer ("words of another TU joined to an open TU"). The restart now waits for the output register to drain.

## Passing models and planted faults

| Target | Before | After |
|---|---|---|
| protocol | 4 violations with the rules as specified | pass, 617,220 states, 161 s |
| check | time-out, then sequence wrap on refusal | pass, 585,960 states, 110 s |
| protocol-plant-flag | | violation, 8 states |
| protocol-plant-drop | | violation, 1,376 states |
| check-plant-carry | | violation, 6,496 states |
| check-plant-gap | | violation, 12,386 states |
| check-plant-refuse | | violation, 40,273 states |
| check-plant-liveness | | liveness violation, 425,002 states |

```
protocol-plant-flag: violation found as expected, "payload of a flagged or corrupted block released as good", 8 states, 9 rules fired in 0s.
protocol-plant-drop: violation found as expected, "coefficient word released as a descriptor", 1376 states, 3939 rules fired in 0s.
check-plant-carry: violation found as expected, "coefficient word out of order", 6496 states, 33206 rules fired in 0s.
check-plant-gap: violation found as expected, "coefficient word released as a descriptor", 12386 states, 60366 rules fired in 0s.
check-plant-refuse: violation found as expected, "protocol error counted for a correct sender", 40273 states, 186568 rules fired in 1s.
```

The liveness property was seen to fail with a release stage that waits for two checked blocks, so the last block of a run is never released:

```
	liveness property "run can finish" violated:
check-plant-liveness: violation found as expected, "run can finish", 425002 states, 2476388 rules fired in 44s.
```

The whole target took 5 min 14 s before the protocol model gained its liveness property, which raised its run from 86 s to 161 s, and 6 min 29 s after, without the liveness plant (44 s):

```
protocol: pass, 617220 states, 7645162 rules fired in 161s.
```

## Not checked

The block check model does not finish with three TUs on candidate 0, two faults in one run, or the retrain. The protocol model does not include a receiver reset alone, header errors that pass CRC-8, or payload words that look like headers. The refused-block case at full size (65,536 refused blocks) has not been run in a testbench.
