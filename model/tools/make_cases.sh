#!/bin/sh
# usage: make_cases.sh TOOL OUTDIR
set -e
tool=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
mkdir -p "$2"
cd "$2"

"$tool" gen --kind mixed --seed 21 --tus 40 --tu0 mixed.c0.tu --tu1 mixed.c1.tu
"$tool" run --tu0 mixed.c0.tu --tu1 mixed.c1.tu --out0 mixed.c0.out --out1 mixed.c1.out --trace mixed.trace
"$tool" run --tu0 mixed.c0.tu --tu1 mixed.c1.tu --raster --out0 mixed.raster.c0.out --out1 mixed.raster.c1.out

"$tool" gen --kind edge --seed 22 --tu0 edge.c0.tu --tu1 edge.c1.tu
"$tool" run --tu0 edge.c0.tu --tu1 edge.c1.tu --out0 edge.c0.out --out1 edge.c1.out --trace edge.trace

"$tool" gen --kind small --seed 23 --tus 400 --link small.link --policy fixed:256
"$tool" run --link small.link --out0 small.c0.out --out1 small.c1.out --trace small.trace --counters small.counters

"$tool" gen --kind mixed --seed 24 --tus 32 --link fault.link --policy random:8:256:5 \
    --fault drop:0:2 --fault payload-bit:1:3:5:9 --fault payload-error:0:6 --fault trailer-flag:1:8 \
    --fault header-bit:0:9:35 --fault skip-sequence:1:12:2 --fault truncate:0:14:6 --fault restart:1:16
"$tool" run --link fault.link --out0 fault.c0.out --out1 fault.c1.out --trace fault.trace --counters fault.counters
