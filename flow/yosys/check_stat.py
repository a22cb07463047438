#!/usr/bin/env python3
"""Check a unit's Yosys statistics before and after synth_ecp5."""

import argparse
import json
import sys

MEMORY_CELLS = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}
EBR_CELLS = {"DP16KD", "PDPW16KD"}
LOGIC_RAM_CELLS = {"TRELLIS_DPR16X4", "$__TRELLIS_DPR16X4_"}
KNOWN_AFTER = {"LUT4", "TRELLIS_FF", "CCU2C", "L6MUX21", "PFUMX", "MULT18X18D", "ALU54B",
               "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "TRELLIS_IO", "DCCA", "DCSC",
               "EHXPLLL", "IDDRX2F", "ODDRX2F", "IDDRX1F", "ODDRX1F", "DELAYF", "DELAYG",
               "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DQSBUFM", "OSCG", "BB", "IB", "OB",
               "USRMCLK", "JTAGG", "GSR", "SGSR", "PUR", "DTR", "EXTREFB", "DCUA",
               "$scopeinfo"}


def cells_by_type(path):
    with open(path) as handle:
        data = json.load(handle)
    design = data.get("design")
    if design is None:
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise ValueError(f"{path}: no design section")
        design = next(iter(modules.values()))
    cells = design.get("num_cells_by_type")
    if not isinstance(cells, dict):
        raise ValueError(f"{path}: no cell counts")
    for name, count in cells.items():
        if not isinstance(count, int):
            raise ValueError(f"{path}: count of {name} is not a number")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--pre", required=True, help="stat -json after the clock gate pass")
    parser.add_argument("--post", required=True, help="stat -json after synth_ecp5")
    parser.add_argument("--ebr", type=int, help="expected EBR count")
    parser.add_argument("--gate", default="clock_gate", help="clock gate cell type")
    args = parser.parse_args()

    errors = []
    try:
        before = cells_by_type(args.pre)
        after = cells_by_type(args.post)
    except (OSError, ValueError) as error:
        print(f"{args.unit}: cannot read statistics: {error}")
        return 1

    def is_gate(name):
        bare = name.lstrip("\\")
        return bare == args.gate or bare.startswith(args.gate + "$")

    for stage, cells in (("after the clock gate pass", before), ("after synthesis", after)):
        for name, count in sorted(cells.items()):
            if name in MEMORY_CELLS:
                errors.append(f"{count} {name} cell(s) {stage}, a memory bypassed the wrappers")
            if is_gate(name):
                errors.append(f"{count} {name} cell(s) {stage}")

    for name, count in sorted(after.items()):
        if name in LOGIC_RAM_CELLS:
            errors.append(f"{count} {name} cell(s), a memory landed in logic")
        elif name not in KNOWN_AFTER and count:
            errors.append(f"unexpected cell type {name} after synthesis")

    ebr = sum(after.get(name, 0) for name in EBR_CELLS)
    dsp = after.get("MULT18X18D", 0) + after.get("ALU54B", 0)
    luts = after.get("LUT4", 0)
    flops = after.get("TRELLIS_FF", 0)
    print(f"{args.unit}: EBR {ebr}, DSP {dsp}, LUT4 {luts}, FF {flops}")
    if args.ebr is not None and ebr != args.ebr:
        errors.append(f"EBR count {ebr} differs from the expected {args.ebr}")

    for error in errors:
        print(f"{args.unit}: error: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
