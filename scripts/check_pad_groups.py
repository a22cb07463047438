#!/usr/bin/env python3
import argparse
import json
import sys

# Each USB pad group must load its pin release flops and its registers from flops of its own. Synthesis merges flops
# of equal inputs, and a flop shared by two groups sits far from the pins of at least one of them.
GROUPS = ["host.usb.near.", "host.usb.left.", "host.usb.right."]
FAR_GROUPS = ["host.usb.left.", "host.usb.right."]
THROUGH = {"LUT4": ["A", "B", "C", "D"], "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
           "TRELLIS_DPR16X4": ["DI", "WAD", "RAD", "WRE"]}
OUTPUTS = {"LUT4": ["Z"], "CCU2C": ["S0", "S1", "COUT"], "TRELLIS_DPR16X4": ["DO"], "TRELLIS_FF": ["Q"]}


def load(path):
    module = json.load(open(path))["modules"]
    if "rdoq_top" not in module:
        sys.exit(f"{path}: no module rdoq_top")
    cells = module["rdoq_top"]["cells"]
    driver = {}
    for name, cell in cells.items():
        for port in OUTPUTS.get(cell["type"], []):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    driver[bit] = name
    return cells, driver


def source_flops(cells, driver, bits):
    # flops reached from the bits backwards through combinational cells
    found, seen, work = set(), set(), [bit for bit in bits if isinstance(bit, int)]
    while work:
        bit = work.pop()
        if bit in seen or bit not in driver:
            continue
        seen.add(bit)
        name = driver[bit]
        cell = cells[name]
        if cell["type"] == "TRELLIS_FF":
            found.add(name)
        elif cell["type"] in THROUGH:
            for port in THROUGH[cell["type"]]:
                work.extend(bit for bit in cell["connections"].get(port, []) if isinstance(bit, int))
        else:
            sys.exit(f"unexpected cell type {cell['type']} ({name}) in a pad group's input cone")
    return found


def main():
    parser = argparse.ArgumentParser(description="check that the USB pad groups share no flops")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    cells, driver = load(args.json)

    failures = 0
    fan_in = {}
    for group in GROUPS:
        flops = [name for name, cell in cells.items() if name.startswith(group) and cell["type"] == "TRELLIS_FF"]
        enables = [name for name in flops if ".release_flops." in name]
        if not flops or not enables:
            print(f"FAIL {group} has no flops or no pin release flops in the netlist")
            failures += 1
            continue

        # pin release flops from the group's own registers
        for name in enables:
            outside = sorted(flop for flop in source_flops(cells, driver, cells[name]["connections"]["DI"])
                             if not flop.startswith(group))
            if outside:
                print(f"FAIL {name} loads from {', '.join(outside[:3])}")
                failures += 1

        bits = []
        for name in flops:
            for port in ("DI", "CE"):
                bits.extend(cells[name]["connections"].get(port, []))
        fan_in[group] = {flop for flop in source_flops(cells, driver, bits) if not flop.startswith(group)}
        print(f"{group} {len(flops)} flops, {len(enables)} pin release flops, {len(fan_in[group])} flops feeding them")

    # the far groups receive through hops of their own
    shared = sorted(fan_in.get(FAR_GROUPS[0], set()) & fan_in.get(FAR_GROUPS[1], set()))
    for name in shared:
        print(f"FAIL {name} feeds both far pad groups")
    failures += len(shared)

    # Every bidirectional pin takes its T input straight from a flop of its own, since nextpnr puts an
    # inverting LUT on the enable of an inferred tristate buffer, and that LUT lengthens the enable path.
    pins = [(name, cell) for name, cell in cells.items() if cell["type"] == "TRELLIS_IO"
            and any(isinstance(bit, int) for bit in cell["connections"].get("T", []))]
    tbufs = [name for name, cell in cells.items() if cell["type"] == "$_TBUF_"]
    for name in tbufs:
        print(f"FAIL {name} is an inferred tristate buffer, whose enable nextpnr inverts in a LUT")
    failures += len(tbufs)
    t_flops = {}
    for name, cell in pins:
        bit = cell["connections"]["T"][0]
        flop = driver.get(bit)
        if flop is None or cells[flop]["type"] != "TRELLIS_FF":
            print(f"FAIL {name} takes T from {flop} ({cells[flop]['type'] if flop else 'no driver'}), not a flop")
            failures += 1
        else:
            t_flops.setdefault(flop, []).append(name)
    for flop, users in sorted(t_flops.items()):
        if len(users) > 1:
            print(f"FAIL {flop} drives T of {len(users)} pins")
            failures += 1
    if not pins:
        print("FAIL no bidirectional pin with a T input in the netlist")
        failures += 1
    print(f"{len(pins)} bidirectional pins, {len(t_flops)} flops on their T inputs")

    print("pad groups:", "FAILED" if failures else "ok")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
