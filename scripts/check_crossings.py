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


def parameter(cell, name, default=None):
    value = cell.get("parameters", {}).get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return text


def clock_of(cell, pin):
    clocks = SEQUENTIAL.get(cell["type"])
    if clocks is None:
        return None
    # a 36-bit DP16KD write port takes its upper half on the DIB pins
    if cell["type"] == "DP16KD" and pin.startswith("DIB") and parameter(cell, "DATA_WIDTH_A") == 36:
        return "CLKA"
    for clock, pattern in clocks.items():
        if pattern is None or pattern.match(pin):
            return clock
    return None


def output_clock(cell, pin):
    if cell["type"] == "TRELLIS_FF":
        return "CLK"
    # and a 36-bit DP16KD read port drives its lower half on the DOA pins
    if cell["type"] == "DP16KD" and pin.startswith("DOA") and parameter(cell, "DATA_WIDTH_B") == 36:
        return "CLKB"
    for prefix, clock in OUTPUT_CLOCK.get(cell["type"], {}).items():
        if pin.startswith(prefix):
            return clock
    if cell["type"] == "TRELLIS_DPR16X4" and pin.startswith("DO"):
        return "WCK"
    return None


def enable_of(cell):
    """The clock-enable bit of a flip-flop, or None when it has no enable."""
    if cell["type"] != "TRELLIS_FF":
        return None
    if str(cell.get("parameters", {}).get("CEMUX", "1")).strip() not in ("CE", "INV"):
        return None
    bits = cell["connections"].get("CE", [])
    if not bits or not isinstance(bits[0], int):
        return None
    return bits[0]


def block_ram_ports(cell):
    """Write clocks and (output pin, clock) pairs of a block RAM."""
    connections = cell["connections"]

    def driven(pin):
        bits = connections.get(pin, [])
        return bool(bits) and bits[0] != "0"

    if cell["type"] == "PDPW16KD":
        writes = ["CLKW"]
    else:
        writes = []
        if driven("WEA"):
            writes.append("CLKA")
        if parameter(cell, "DATA_WIDTH_A") != 36 and driven("WEB"):
            writes.append("CLKB")
    reads = []
    for pin, bits in connections.items():
        if cell.get("port_directions", {}).get(pin) == "output" and bits and isinstance(bits[0], int):
            reads.append((pin, output_clock(cell, pin)))
    return writes, reads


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

    # flip-flops by the bit on their data input, to follow synchronizer stages
    data_readers = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            for pin in ("DI", "M"):
                bits = cell["connections"].get(pin, [])
                if bits and isinstance(bits[0], int):
                    data_readers[bits[0]].append(name)

    def flop_domain(name):
        return domain_of(cells[name]["connections"]["CLK"][0])

    def data_driver(name):
        """The flip-flop whose output drives this flip-flop's data input with no logic between."""
        for pin in ("DI", "M"):
            bits = cells[name]["connections"].get(pin, [])
            if bits and isinstance(bits[0], int):
                driver = drivers.get(bits[0])
                if driver and cells[driver[0]]["type"] == "TRELLIS_FF" and driver[1] == "Q":
                    return driver[0]
        return None

    def synchronized_from(name):
        """Source domain of a synchronizer chain that ends in this flip-flop: two or more
        flip-flops of one domain without enables in a row, the first sampling another domain."""
        domain = flop_domain(name)
        current = name
        for stage in range(1, 5):
            if cells[current]["type"] != "TRELLIS_FF" or enable_of(cells[current]) is not None or \
                    flop_domain(current) != domain:
                return None
            previous = data_driver(current)
            if previous is None:
                return None
            if flop_domain(previous) != domain:
                return flop_domain(previous) if stage >= 2 else None
            current = previous
        return None

    def classify(sink_name, sink, pin, bit, source_cell, source_domain, sink_domain):
        if sink["type"] == "TRELLIS_FF" and pin == "LSR":
            return "async-reset"
        if sink["type"] != "TRELLIS_FF" or pin not in ("DI", "M"):
            return "unsynchronized"
        # the sink samples the source register with no logic between
        driver = drivers.get(bit)
        if driver is None or driver[0] != source_cell:
            return "unsynchronized"

        # a synchronizer: a second stage in the sink domain samples the first,
        # and neither stage has an enable
        capture_enable = enable_of(sink)
        if capture_enable is None:
            for reader in data_readers[sink["connections"]["Q"][0]]:
                if flop_domain(reader) == sink_domain and enable_of(cells[reader]) is None:
                    return "synchronizer"
            return "single-flop"

        # a handshake: the source register holds its value between loads, and
        # the sink captures it only when a synchronizer from the source domain
        # allows it
        if cells[source_cell]["type"] == "TRELLIS_FF" and enable_of(cells[source_cell]) is not None:
            for domain, qualifier, _, _ in sources(capture_enable):
                if domain == sink_domain and qualifier and synchronized_from(qualifier) == source_domain:
                    return "handshake"
        return "single-flop"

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
                        kind = classify(cell_name, cell, pin, bit, source_cell, source_domain, sink_domain)
                    crossings[(source_domain, sink_domain, kind)].append(
                        (names.get(source_bit, str(source_bit)), cell_name, pin, names.get(bit, str(bit))))

    # a block RAM written in one domain and read in another is a FIFO memory,
    # listed by its read data bits
    for cell_name, cell in cells.items():
        if cell["type"] not in ("DP16KD", "PDPW16KD"):
            continue
        writes, reads = block_ram_ports(cell)
        for write_clock in writes:
            write_domain = domain_of(cell["connections"][write_clock][0])
            for pin, read_clock in reads:
                read_domain = domain_of(cell["connections"][read_clock][0])
                if read_domain != write_domain:
                    crossings[(write_domain, read_domain, "fifo-memory")].append(
                        (cell_name, cell_name, pin, names.get(cell["connections"][pin][0], pin)))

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


if __name__ == "__main__":
    sys.exit(main())
