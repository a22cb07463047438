#!/usr/bin/env python3
"""Prepare the synthesized JSON netlist for a gate-level testbench build."""
import argparse
import json
import re
import sys
from pathlib import Path

# cells that write_verilog turns into expressions or leaves out
INTERNAL = {"$tribuf", "$scopeinfo"}

# settings that the simulation models leave at their only value
DEFAULTS = {"INIT_DATA": "STATIC"}


def declared_parameters(path):
    text = path.read_text()
    return set(re.findall(r"\bparameter\s+(?:\[[^\]]*\]\s*|integer\s+)?([A-Za-z_][A-Za-z0-9_]*)", text))


def text_value(value):
    # the JSON writer marks a string that looks like a bit vector with a trailing space
    return value[:-1] if value.endswith(" ") else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, type=Path)
    parser.add_argument("--primitives", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--top", default="rdoq_top")
    parser.add_argument("--flip-lut", metavar="CELL:BIT",
                        help="invert one INIT bit of a LUT4, to show that the run can fail")
    args = parser.parse_args()

    design = json.loads(args.json.read_text())
    top = design["modules"][args.top]
    cells = top["cells"]
    errors = []

    # write_verilog prints a word-level tristate buffer as an expression but a
    # gate-level one as an instance of an undefined module
    for cell in cells.values():
        if cell["type"] == "$_TBUF_":
            cell["type"] = "$tribuf"
            cell["parameters"] = {"WIDTH": format(1, "032b")}
            cell["port_directions"] = {"A": "input", "EN": "input", "Y": "output"}
            connections = cell["connections"]
            cell["connections"] = {"A": connections["A"], "EN": connections["E"], "Y": connections["Y"]}

    # an output that carry_ends.py opened is left unconnected, because the
    # simulator refuses an output tied to a constant
    for cell in cells.values():
        for port, bits in list(cell["connections"].items()):
            if cell.get("port_directions", {}).get(port) == "output" and all(bit == "x" for bit in bits):
                del cell["connections"][port]

    # one model per cell type
    counts = {}
    for cell in cells.values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    models = {}
    for cell_type in sorted(counts):
        if cell_type in INTERNAL:
            continue
        path = args.primitives / f"{cell_type}.v"
        if cell_type.startswith("$") or not path.exists():
            errors.append(f"{counts[cell_type]} cells of type {cell_type} have no simulation model")
            continue
        models[cell_type] = declared_parameters(path)

    # A parameter that the model does not declare may only route a pin to
    # itself (ADA0MUX of ADA0) or hold its one default, and is then removed,
    # because the simulator refuses an unknown parameter.
    removed = {}
    for name, cell in cells.items():
        known = models.get(cell["type"])
        if known is None:
            continue
        for parameter, value in list(cell.get("parameters", {}).items()):
            if parameter in known:
                continue
            value = text_value(value)
            if (parameter.endswith("MUX") and value == parameter[:-3]) or DEFAULTS.get(parameter) == value:
                del cell["parameters"][parameter]
                removed[(cell["type"], parameter)] = removed.get((cell["type"], parameter), 0) + 1
            else:
                errors.append(f"{cell['type']} {name}: parameter {parameter} = {value} has no model")

    if args.flip_lut:
        name, _, bit = args.flip_lut.rpartition(":")
        cell = cells.get(name)
        if cell is None or cell["type"] != "LUT4" or not bit.isdigit() or int(bit) > 15:
            errors.append(f"--flip-lut {args.flip_lut}: no LUT4 of that name or no such INIT bit")
        else:
            init = list(cell["parameters"]["INIT"])
            position = len(init) - 1 - int(bit)
            init[position] = "1" if init[position] == "0" else "0"
            cell["parameters"]["INIT"] = "".join(init)
            print(f"flipped INIT bit {bit} of {name}")

    for message in errors[:40]:
        print(f"ERROR: {message}", file=sys.stderr)
    if errors:
        print(f"ERROR: {len(errors)} problems, netlist not written", file=sys.stderr)
        return 1

    for cell_type in sorted(counts):
        print(f"{cell_type:20} {counts[cell_type]:7}")
    for cell_type in sorted({cell_type for cell_type, _ in removed}):
        names = [parameter for kind, parameter in removed if kind == cell_type]
        print(f"removed {len(names)} pin-routing and default parameters of {cell_type} "
              f"({', '.join(sorted(names)[:3])}, ...)")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design))
    return 0


if __name__ == "__main__":
    sys.exit(main())
