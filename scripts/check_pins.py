#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
DEFAULT_TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"
DEFAULT_TILEDATA = "/usr/local/share/trellis/database/ECP5/tiledata"
PACKAGE = "CABGA554"

BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}
SIDE_SUPPLY = {"top": "3.3", "bottom": "3.3", "left": "2.5", "right": "2.5"}
IO_SUPPLY = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
DIFFERENTIAL = {"LVDS"}
RESERVED = {"AB2": "spi flash csn", "AE2": "spi flash mosi", "AD2": "spi flash miso"}

# port, banks, io type, direction rule, pin function
PLAN = [
    (r"osc_25m", {6}, "LVCMOS25", None, r"LLC_GPLL0T_IN"),
    (r"reset_n|led\[\d+\]|test\[\d+\]", {7}, "LVCMOS25", None, None),
    (r"rx_clk", {6}, "LVDS", "in", r"PCLKT6_\d"),
    (r"rx_data\[\d+\]", {6}, "LVDS", "in", None),
    (r"tx_clk|tx_data\[\d+\]", {2, 3}, "LVDS", "out", None),
    (r"sdram_\w+(\[\d+\])?", {0, 1}, "LVCMOS33", None, None),
    (r"usb_clk", {0, 1}, "LVCMOS33", "in", r"U[LR]C_GPLL1T_IN"),
    (r"usb_\w+(\[\d+\])?", {0, 1, 4, 8}, "LVCMOS33", None, None),
]
CLOCK_PORTS = {"osc_25m": 25.0, "rx_clk": 240.0, "usb_clk": 100.0}
PULLMODES = {"UP", "DOWN", "NONE"}

# cells that nextpnr can only place in the I/O logic of the pin they touch
IO_LOGIC_CELLS = {
    "DELAYF", "DELAYG", "IDDRX1F", "IDDRX2F", "IDDR71B", "IDDRX2DQA", "ODDRX1F", "ODDRX2F", "ODDR71B",
    "ODDRX2DQA", "ODDRX2DQSB", "OSHX2A", "TSHX2DQA", "TSHX2DQSA", "IFS1P3BX", "IFS1P3DX", "IFS1P3IX",
    "IFS1P3JX", "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "OFS1P3JX", "IOLOGIC", "SIOLOGIC",
}
DRIVES = {"4", "8", "12", "16"}
SLEWRATES = {"SLOW", "FAST"}


class Report:
    def __init__(self):
        self.errors = []

    def fail(self, rule, text):
        self.errors.append(f"[{rule}] {text}")


def read_ports_rtl(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\);", text, flags=re.S)
    if not match:
        raise SystemExit(f"check_pins: module {top} not found in {path}")
    header = match.group(1)
    header = re.sub(r"#\s*\(.*?\)\s*\(", "(", header, count=1, flags=re.S)
    ports = {}
    pattern = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+|tri\s+)?"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)")
    for direction, high, low, name in pattern.findall(header):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width, int(low) if high else 0, high != "")
    if not ports:
        raise SystemExit(f"check_pins: no ports parsed for {top} in {path}")
    return ports


def read_ports_json(path, top):
    design = json.loads(Path(path).read_text())
    if top not in design.get("modules", {}):
        raise SystemExit(f"check_pins: module {top} not in {path}")
    ports = {}
    for name, port in design["modules"][top]["ports"].items():
        width = len(port["bits"])
        direction = {"input": "input", "output": "output", "inout": "inout"}[port["direction"]]
        offset = int(port.get("offset", 0))
        ports[name] = (direction, width, offset, width > 1 or "offset" in port)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width, low, vector) in ports.items():
        if vector:
            for i in range(low, low + width):
                bits[f"{name}[{i}]"] = direction
        else:
            bits[name] = direction
    return bits


def parse_lpf(path, report):
    locates, iobufs, frequencies, banks = {}, {}, {}, {}
    text = Path(path).read_text()
    body = "\n".join(re.sub(r"(#|//).*", "", line) for line in text.splitlines())
    statements = body.split(";")
    if statements[-1].strip():
        report.fail("syntax", f"text after the last semicolon: {statements[-1].strip()!r}")
    for raw in statements[:-1]:
        words = raw.split()
        if not words:
            continue
        verb = words[0]
        statement = " ".join(words)
        if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            name, site = words[2].strip('"'), words[4].strip('"')
            if name in locates:
                report.fail("duplicate", f"{name} located twice")
            locates[name] = site
        elif verb == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
            name = words[2].strip('"')
            attributes = iobufs.setdefault(name, {})
            for setting in words[3:]:
                if "=" not in setting:
                    report.fail("syntax", f"bad IOBUF setting {setting!r} in: {statement}")
                    continue
                key, value = setting.split("=", 1)
                attributes[key] = value
        elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
            if scale is None:
                report.fail("syntax", f"bad frequency unit in: {statement}")
                continue
            frequencies[(words[1], words[2].strip('"'))] = float(words[3]) * scale
        elif verb == "BANK" and len(words) == 5 and words[2] == "VCCIO" and words[4] == "V":
            banks[int(words[1])] = words[3]
        elif verb in ("SYSCONFIG", "BLOCK"):
            pass
        else:
            report.fail("syntax", f"unparsed statement: {statement}")
    return locates, iobufs, frequencies, banks


def load_package(iodb_path):
    database = json.loads(Path(iodb_path).read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata[key]
        pins[pin] = {"bank": info["bank"], "row": key[0], "col": key[1], "pio": key[2],
                     "function": info.get("function", "")}
    by_location = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    return pins, by_location


def complement(pin, pins, by_location):
    info = pins[pin]
    other = {"A": "B", "C": "D"}.get(info["pio"])
    if other is None:
        return None
    return by_location.get((info["row"], info["col"], other))


def plan_for(name):
    for pattern, banks, io_type, direction, function in PLAN:
        if re.fullmatch(pattern, name):
            return banks, io_type, direction, function
    return None


def check(lpf, ports, iodb):
    report = Report()
    locates, iobufs, frequencies, banks = parse_lpf(lpf, report)
    pins, by_location = load_package(iodb)
    bits = port_bits(ports)

    # every port bit pinned and typed
    for name in bits:
        if name not in locates:
            report.fail("unpinned", f"{name} has no LOCATE")
        if "IO_TYPE" not in iobufs.get(name, {}):
            report.fail("unpinned", f"{name} has no IO_TYPE")
    for name in sorted(set(locates) | set(iobufs)):
        if name not in bits:
            report.fail("unknown-port", f"{name} is constrained but is not a port of the top level")

    # bank supplies
    for bank, volts in sorted(banks.items()):
        if bank not in BANK_SIDE:
            report.fail("vccio", f"bank {bank} is not bonded in {PACKAGE}")
        elif volts != SIDE_SUPPLY[BANK_SIDE[bank]]:
            report.fail("vccio", f"bank {bank} ({BANK_SIDE[bank]}) declared {volts} V, "
                                 f"the board plan gives {SIDE_SUPPLY[BANK_SIDE[bank]]} V")

    used = {}
    for name, site in sorted(locates.items()):
        if name not in bits:
            continue
        if site not in pins:
            report.fail("no-site", f"{name} on {site}, which is not a bonded pin of {PACKAGE}")
            continue
        info = pins[site]
        bank = info["bank"]
        attributes = iobufs.get(name, {})
        io_type = attributes.get("IO_TYPE", "")
        plan = plan_for(name)

        if site in RESERVED:
            report.fail("reserved", f"{name} on {site}, reserved for the {RESERVED[site]}")
        claimed = [site]
        if io_type in DIFFERENTIAL:
            other = complement(site, pins, by_location)
            if other is not None:
                claimed.append(other)
        for pin in claimed:
            if pin in used:
                report.fail("duplicate", f"{pin} used by both {used[pin]} and {name}")
            else:
                used[pin] = name

        if plan is None:
            report.fail("bank", f"{name} has no entry in the pin plan")
            continue
        allowed_banks, planned_type, direction, function = plan
        if bank not in allowed_banks:
            report.fail("bank", f"{name} on {site} in bank {bank} ({BANK_SIDE.get(bank)}), "
                                f"planned for bank {sorted(allowed_banks)}")
        if bank not in banks:
            report.fail("vccio", f"{name} on {site} in bank {bank}, which has no BANK VCCIO line")
        elif io_type in IO_SUPPLY and IO_SUPPLY[io_type] != banks[bank]:
            report.fail("iotype", f"{name} is {io_type} in bank {bank} at {banks[bank]} V")
        if io_type not in IO_SUPPLY:
            report.fail("iotype", f"{name} has unsupported IO_TYPE {io_type!r}")
        elif io_type != planned_type:
            report.fail("iotype", f"{name} is {io_type}, planned {planned_type}")
        if function and not re.fullmatch(function, info["function"]):
            report.fail("clock-pin", f"{name} on {site} ({info['function'] or 'no function'}), "
                                     f"needs a pin matching {function}")

        # differential pairs
        if io_type in DIFFERENTIAL:
            side = BANK_SIDE.get(bank)
            other = complement(site, pins, by_location)
            if bits[name] != "input":
                if side not in ("left", "right") or info["pio"] != "A":
                    report.fail("lvds-pair", f"{name} is a differential output on {site} "
                                             f"(PIO{info['pio']}, {side}), not on a true LVDS A/B pair")
            elif info["pio"] not in ("A", "C") or side not in ("left", "right"):
                report.fail("lvds-pair", f"{name} is a differential input on {site} (PIO{info['pio']}), "
                                         f"not on the true pin of a left or right pair")
            if other is None:
                report.fail("lvds-pair", f"{name} on {site} has no bonded complement pin")
            if "DRIVE" in attributes:
                report.fail("drive", f"{name} sets DRIVE on a differential buffer")
            if bits[name] == "input" and attributes.get("DIFFRESISTOR") != "100":
                report.fail("termination", f"{name} is an LVDS input without DIFFRESISTOR=100")
        elif "DIFFRESISTOR" in attributes:
            report.fail("termination", f"{name} sets DIFFRESISTOR on a single-ended buffer")

        # drive and pulls
        if "DRIVE" in attributes:
            if attributes["DRIVE"] not in DRIVES:
                report.fail("drive", f"{name} has DRIVE={attributes['DRIVE']}")
            if banks.get(bank) != "3.3":
                report.fail("drive", f"{name} sets DRIVE in a {banks.get(bank)} V bank, "
                                     f"which nextpnr only supports at 3.3 V")
            if bits[name] == "input":
                report.fail("drive", f"{name} is an input with DRIVE set")
        elif io_type == "LVCMOS33" and bits[name] != "input":
            report.fail("drive", f"{name} is a 3.3 V output without DRIVE")
        if "PULLMODE" in attributes and attributes["PULLMODE"] not in PULLMODES:
            report.fail("iotype", f"{name} has PULLMODE={attributes['PULLMODE']}")
        if "SLEWRATE" in attributes and attributes["SLEWRATE"] not in SLEWRATES:
            report.fail("iotype", f"{name} has SLEWRATE={attributes['SLEWRATE']}")

    # clock constraints on the clock pins
    for name, expected in CLOCK_PORTS.items():
        value = frequencies.get(("PORT", name))
        if value is None:
            report.fail("frequency", f"clock port {name} has no FREQUENCY")
        elif abs(value - expected) > 1e-6:
            report.fail("frequency", f"clock port {name} constrained to {value} MHz, expected {expected}")

    return report, used


def load_io_logic(tilegrid_path, tiledata_path, pins):
    grid = json.loads(Path(tilegrid_path).read_text())
    tiles_at = {}
    for name, tile in grid.items():
        match = re.search(r"R(\d+)C(\d+)", name)
        if match:
            tiles_at.setdefault((int(match[1]), int(match[2])), []).append((name, tile))
    last_row = max(row for row, _ in tiles_at)

    configurable = {}

    def has_words(tile_type, site):
        if (tile_type, site) not in configurable:
            bits = Path(tiledata_path) / tile_type / "bits.db"
            if not bits.is_file():
                raise SystemExit(f"check_pins: FAIL, cannot read {bits}")
            configurable[(tile_type, site)] = re.search(r"^\.\w+\s+" + site + r"\.", bits.read_text(), re.M) is not None
        return configurable[(tile_type, site)]

    # The I/O logic of a top or bottom B pin is in the next column, and that of
    # a left or right C or D pin two rows down.
    result = {}
    for pin, info in pins.items():
        row, col, pio = info["row"], info["col"], info["pio"]
        if row == 0:
            location = (1, col + (pio == "B"))
        elif row == last_row:
            location = (row, col + (pio == "B"))
        else:
            location = (row + (2 if pio in "CD" else 0), col)
        site = "IOLOGIC" + pio
        tiles = tiles_at.get(location, [])
        holders = [tile["type"] for _, tile in tiles if any(entry["name"] == site for entry in tile["sites"])]
        result[pin] = {
            "location": location,
            "types": sorted({tile["type"] for _, tile in tiles}),
            "holder": holders[0] if holders else None,
            "configurable": any(has_words(tile_type, site) for tile_type in holders),
        }
    return result


def attribute_set(value):
    text = str(value).strip()
    return text not in ("", "0") and text.strip("0") != ""


def io_registers_json(path, top):
    design = json.loads(Path(path).read_text())
    module = design["modules"][top]
    bit_names = {}
    for name, port in module["ports"].items():
        offset = int(port.get("offset", 0))
        vector = len(port["bits"]) > 1 or "offset" in port
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                bit_names[bit] = f"{name}[{offset + index}]" if vector else name

    # nets one tristate buffer or I/O cell away from a pin count as the pin
    pin_of = dict(bit_names)
    sides = {"$_TBUF_": ("Y", ("A", "E")), "TRELLIS_IO": ("B", ("I", "T", "O"))}
    for cell in module["cells"].values():
        pad_port, inner = sides.get(cell["type"], (None, ()))
        if pad_port is None or not cell["connections"].get(pad_port):
            continue
        pad = cell["connections"][pad_port][0]
        if pad in bit_names:
            for port in inner:
                for net in cell["connections"].get(port, [])[:1]:
                    if isinstance(net, int):
                        pin_of.setdefault(net, bit_names[pad])

    requests = {}
    for cell in module["cells"].values():
        cell_type = cell["type"]
        flop = cell_type == "TRELLIS_FF" and attribute_set(cell.get("attributes", {}).get("syn_useioff", ""))
        if not flop and cell_type not in IO_LOGIC_CELLS:
            continue
        for port, nets in cell["connections"].items():
            if flop and port not in ("DI", "Q"):
                continue
            for net in nets:
                if net in pin_of:
                    what = {"DI": "input register", "Q": "output register"}.get(port) if flop else cell_type
                    requests.setdefault(pin_of[net], set()).add(what)
    return requests


def check_io_logic(report, locates, bits, pins, io_logic, requests):
    rows = []
    for name, site in sorted(locates.items()):
        if name not in bits or site not in pins:
            continue
        entry = io_logic[site]
        if entry["configurable"]:
            continue
        asked = sorted(requests.get(name, ())) if requests is not None else None
        rows.append((name, site, "R{}C{}".format(*entry["location"]), ", ".join(entry["types"]) or "none",
                     "unknown" if asked is None else ", ".join(asked) or "none"))
        if asked:
            report.fail("iologic", f"{name} on {site} asks for I/O logic ({', '.join(asked)}), but tile type "
                                   f"{entry['holder'] or 'none'} has no IOLOGIC{pins[site]['pio']} words in the database")
    return rows


def print_io_logic_table(rows):
    headings = ("port", "pin", "tile", "tile types", "I/O logic asked for")
    widths = [max(len(str(row[i])) for row in rows + [headings]) for i in range(len(headings))]
    print("warning: pins whose I/O logic the device database cannot configure")
    for row in [headings] + rows:
        print("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints of the top level against the device.")
    parser.add_argument("--lpf", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="SystemVerilog file holding the top module")
    source.add_argument("--json", help="Yosys JSON netlist holding the top module")
    parser.add_argument("--top", default="rdoq_top")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--tilegrid", default=DEFAULT_TILEGRID)
    parser.add_argument("--tiledata", default=DEFAULT_TILEDATA)
    args = parser.parse_args()

    for path in (args.lpf, args.iodb, args.tilegrid, args.rtl or args.json):
        if not Path(path).is_file():
            print(f"check_pins: FAIL, cannot read {path}")
            return 2
    if not Path(args.tiledata).is_dir():
        print(f"check_pins: FAIL, cannot read {args.tiledata}")
        return 2
    ports = read_ports_rtl(args.rtl, args.top) if args.rtl else read_ports_json(args.json, args.top)
    report, used = check(args.lpf, ports, args.iodb)

    # I/O logic that the bitstream cannot hold
    pins, _ = load_package(args.iodb)
    locates = parse_lpf(args.lpf, Report())[0]
    io_logic = load_io_logic(args.tilegrid, args.tiledata, pins)
    requests = io_registers_json(args.json, args.top) if args.json else None
    rows = check_io_logic(report, locates, port_bits(ports), pins, io_logic, requests)
    if rows:
        print_io_logic_table(rows)
        if requests is None:
            print("  the RTL does not show which registers go to I/O logic, so these pins are only listed")

    for line in report.errors:
        print(line)
    bits = len(port_bits(ports))
    if report.errors:
        print(f"check_pins: FAIL, {len(report.errors)} errors over {bits} port bits")
        return 1
    print(f"check_pins: PASS, {bits} port bits on {len(used)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
