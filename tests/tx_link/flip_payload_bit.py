#!/usr/bin/env python3

import sys

TRAIN = 0x5555_5555_5555_5555
SYNC = 0xB4C3

words = [int(line, 16) for line in open(sys.argv[1]) if line.strip()]
remaining = 0
for index, word in enumerate(words):
    if remaining:
        words[index] ^= 1
        break
    if word >> 48 == SYNC and index > len(words) // 2:
        remaining = (word >> 20) & 0x1FF
with open(sys.argv[2], "w") as handle:
    for word in words:
        handle.write(f"{word:016x}\n")
