#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# clock pins of the sequential cells, and the data pins that each clock samples
SEQUENTIAL = {
    "TRELLIS_FF": {"CLK": None},
    "DP16KD": {"CLKA": re.compile(r"^(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA)"),
               "CLKB": re.compile(r"^(DIB|ADB|CEB|OCEB|WEB|CSB|RSTB)")},
    "PDPW16KD": {"CLKW": re.compile(r"^(DI|ADW|BE|CEW|CSW)"),
                 "CLKR": re.compile(r"^(ADR|CER|OCER|CSR|RST)")},
    "IDDRX2F": {"SCLK": re.compile(r"^RST")},
    "ODDRX2F": {"SCLK": re.compile(r"^(D\d|RST)")},
    "ODDRX1F": {"SCLK": re.compile(r"^(D\d|RST)")},
    "TRELLIS_DPR16X4": {"WCK": re.compile(r"^(DI|WAD|WRE)")},
}
OUTPUT_CLOCK = {
    "DP16KD": {"DOA": "CLKA", "DOB": "CLKB"},
    "PDPW16KD": {"DO": "CLKR"},
    "IDDRX2F": {"Q": "SCLK"},
}
# cells whose outputs follow their inputs within the cycle
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "MULT18X18D", "ALU54B", "TRELLIS_DPR16X4",
                 "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_MUX_"}
# clock and I/O cells are the boundary of the search
BOUNDARY = {"TRELLIS_IO", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "DELAYF", "DCSC", "GSR", "SGSR"}


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    names = {}
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                aliases[bit].append(name)
                current = names.get(bit)
                if current is None or (name.startswith("$") < current.startswith("$")) or \
                        (name.startswith("$") == current.startswith("$") and len(name) < len(current)):
                    names[bit] = name
    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, port)
    return module, names, aliases, drivers


def clock_of(cell, pin):
    clocks = SEQUENTIAL.get(cell["type"])
    if clocks is None:
        return None
    for clock, pattern in clocks.items():
        if pattern is None or pattern.match(pin):
            return clock
    return None


def output_clock(cell, pin):
    if cell["type"] == "TRELLIS_FF":
        return "CLK"
    for prefix, clock in OUTPUT_CLOCK.get(cell["type"], {}).items():
        if pin.startswith(prefix):
            return clock
    if cell["type"] == "TRELLIS_DPR16X4" and pin.startswith("DO"):
        return "WCK"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", default="rdoq_top")
    parser.add_argument("--clocks", required=True,
                        help="file of 'domain net-regex' lines naming every clock net")
    parser.add_argument("--waivers", help="file of 'source sink net-regex reason' lines")
    parser.add_argument("--list", help="write every crossing bit here for the routed check")
    arguments = parser.parse_args()

    module, names, aliases, drivers = load(arguments.json, arguments.top)
    cells = module["cells"]
    inputs = {bit for port in module["ports"].values() if port["direction"] in ("input", "inout")
              for bit in port["bits"] if isinstance(bit, int)}

    domains = []
    with open(arguments.clocks) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                domain, pattern = line.split(None, 1)
                domains.append((domain, re.compile(pattern)))
    waivers = []
    if arguments.waivers:
        with open(arguments.waivers) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    source, sink, pattern, reason = line.split(None, 3)
                    waivers.append((source, sink, re.compile(pattern), reason))

    unknown_clocks = set()

    domain_cache = {}

    def domain_of(bit):
        if bit in domain_cache:
            return domain_cache[bit]
        result = None
        for domain, pattern in domains:
            if any(pattern.search(alias) for alias in aliases.get(bit, [])):
                result = domain
                break
        if result is None:
            name = names.get(bit, f"net{bit}")
            unknown_clocks.add(name)
            result = "?" + name
        domain_cache[bit] = result
        return result

    # sources of a bit: (domain, cell, pin, bit) of every register or pad reached backwards
    cache = {}

    def sources(bit, depth=0):
        if bit in cache:
            return cache[bit]
        cache[bit] = set()
        found = set()
        driver = drivers.get(bit)
        if driver is None:
            found.add(("pad" if bit in inputs else "undriven", None, None, bit))
        else:
            cell_name, pin = driver
            cell = cells[cell_name]
            clock = output_clock(cell, pin)
            if clock is not None:
                found.add((domain_of(cell["connections"][clock][0]), cell_name, pin, bit))
            if cell["type"] == "$_TBUF_":
                found.add(("pad", cell_name, pin, bit))
            elif cell["type"] in BOUNDARY:
                found.add(("pad" if cell["type"] == "TRELLIS_IO" else "clock", cell_name, pin, bit))
            elif cell["type"] in COMBINATIONAL or cell["type"] == "TRELLIS_DPR16X4":
                directions = cell.get("port_directions", {})
                for port, bits in cell["connections"].items():
                    if directions.get(port) != "input":
                        continue
                    if cell["type"] == "TRELLIS_DPR16X4" and not port.startswith("RAD"):
                        continue
                    for source_bit in bits:
                        if isinstance(source_bit, int):
                            found |= sources(source_bit, depth + 1)
            elif clock is None:
                found.add(("?" + cell["type"], cell_name, pin, bit))
        cache[bit] = found
        return found

    crossings = collections.defaultdict(list)
    for cell_name, cell in cells.items():
        if cell["type"] not in SEQUENTIAL:
            continue
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "input" or pin in SEQUENTIAL[cell["type"]]:
                continue
            clock = clock_of(cell, pin)
            if clock is None:
                continue
            sink_domain = domain_of(cell["connections"][clock][0])
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                for source_domain, source_cell, source_pin, source_bit in sources(bit):
                    if source_domain in (sink_domain, "const", "clock"):
                        continue
                    if source_domain == "pad":
                        kind = "pad-input"
                    elif source_cell and cells[source_cell]["type"] == "TRELLIS_DPR16X4":
                        kind = "fifo-memory"
                    else:
                        kind = classify(cells, drivers, cell_name, cell, pin, bit, source_cell, sink_domain, domain_of)
                    crossings[(source_domain, sink_domain, kind)].append(
                        (names.get(source_bit, str(source_bit)), cell_name, pin, names.get(bit, str(bit))))

    failures = 0
    if unknown_clocks:
        for name in sorted(unknown_clocks):
            print(f"unknown clock net {name}")
        failures += len(unknown_clocks)

    listing = []
    print(f"{'source':8} {'sink':8} {'kind':14} {'bits':>5}  example")
    for (source, sink, kind), members in sorted(crossings.items()):
        example = members[0][0]
        status = ""
        if kind in ("unsynchronized", "single-flop"):
            waived = [w for w in waivers if w[0] == source and w[1] == sink and
                      all(w[2].search(member[0]) for member in members)]
            if waived:
                status = f"  waived: {waived[0][3]}"
            else:
                status = "  FAIL"
                failures += 1
                for member in members[:10]:
                    print(f"    {member[0]} -> {member[1]}.{member[2]}")
        print(f"{source:8} {sink:8} {kind:14} {len(members):5}  {example}{status}")
        for member in members:
            listing.append((source, sink, kind, member[0], member[1], member[2]))

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for row in listing:
                handle.write(" ".join(row) + "\n")

    print(f"crossings: {len(crossings)} groups, {failures} failed")
    return 1 if failures else 0


def classify(cells, drivers, sink_name, sink, pin, bit, source_cell, sink_domain, domain_of):
    if sink["type"] == "TRELLIS_FF" and pin == "LSR":
        return "async-reset"
    if sink["type"] != "TRELLIS_FF" or pin not in ("DI", "M"):
        return "unsynchronized"
    # a first synchronizer stage samples the source register with no logic between
    driver = drivers.get(bit)
    if driver is None or driver[0] != source_cell:
        return "unsynchronized"

    # and a second stage in the sink domain samples the first with no logic between
    output = sink["connections"]["Q"][0]
    for other_name, other in cells.items():
        if other["type"] == "TRELLIS_FF" and other["connections"].get("DI", [None])[0] == output and \
                domain_of(other["connections"]["CLK"][0]) == sink_domain:
            return "synchronizer"
    return "single-flop"


if __name__ == "__main__":
    sys.exit(main())
