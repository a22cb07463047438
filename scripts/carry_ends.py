#!/usr/bin/env python3
"""Open the carry ends of every CCU2C chain that nextpnr would otherwise pad.

nextpnr adds a whole carry cell before a chain whose first carry in is
connected, even to a constant, and after a chain whose last carry out is
connected, even to a net that nothing reads. A carry out that nothing reads
is opened. A constant carry in is opened only where the first half cell's
propagate is low for every value of its inputs that are not tied, so that
its carry out cannot depend on the carry from the cell to the west, and
where its sum, which would, is read by nothing.
"""
import argparse
import json
import sys
from collections import Counter


def as_int(value):
    return value if isinstance(value, int) else int(value, 2)


def propagate_low(cell):
    init = as_int(cell["parameters"]["INIT0"])
    fixed = {}
    for index, pin in enumerate(("A0", "B0", "C0", "D0")):
        bits = cell["connections"].get(pin)
        # nextpnr ties an open input high
        if bits is None:
            fixed[index] = 1
        elif bits[0] in ("0", "1"):
            fixed[index] = int(bits[0])
    for entry in range(16):
        if all((entry >> index) & 1 == value for index, value in fixed.items()):
            if (init >> entry) & 1:
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)

    counts = Counter()
    for module in design["modules"].values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        readers = Counter()
        for cell in module.get("cells", {}).values():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) != "output":
                    readers.update(bit for bit in bits if isinstance(bit, int))
        for port in module.get("ports", {}).values():
            if port["direction"] != "input":
                readers.update(bit for bit in port["bits"] if isinstance(bit, int))

        for cell in module.get("cells", {}).values():
            if cell["type"] != "CCU2C":
                continue
            counts["cells"] += 1
            pins = cell["connections"]
            carry_out = pins.get("COUT")
            if carry_out and isinstance(carry_out[0], int) and readers[carry_out[0]] == 0:
                pins["COUT"] = ["x"]
                counts["carry outs opened"] += 1
            carry_in = pins.get("CIN")
            if carry_in and not isinstance(carry_in[0], int) and carry_in[0] != "x":
                sum_bits = pins.get("S0")
                sum_read = sum_bits and isinstance(sum_bits[0], int) and readers[sum_bits[0]] > 0
                if propagate_low(cell) and not sum_read:
                    pins["CIN"] = ["x"]
                    counts["carry ins opened"] += 1
                else:
                    counts["constant carry ins left"] += 1

    if counts["cells"] == 0:
        print("carry ends: no CCU2C in the netlist")
        return 0
    with open(args.netlist, "w") as handle:
        json.dump(design, handle)
    print("carry ends: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
