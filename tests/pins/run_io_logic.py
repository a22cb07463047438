#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from check_pins import DEFAULT_IODB, DEFAULT_TILEDATA, DEFAULT_TILEGRID, load_io_logic, load_package  # noqa: E402

CASES = ROOT / "tests" / "cases" / "pins"
PROBE = CASES / "usb_pads_probe.sv"
LPF = CASES / "usb_pads_probe.lpf"
CHECKER = ROOT / "scripts" / "check_pins.py"
SPICB0_PIN = "AD3"
CONTROL_PIN = "AB3"
TIMEOUT = 300
PAD_ROUTES = ROOT / "flow" / "full" / "pad_routes.py"
FLOORPLAN = Path(__file__).resolve().parent / "probe_floorplan.py"
# the route limits of usb_data[9] in the I/O budget
PAD_LIMITS = (1.3, 2.5)
# the pad group's release flops and I/O cells, in the view and with the cell declaration of the full image's synthesis
FLOPS = f"{ROOT / 'rtl' / 'common' / 'fpga' / 'rdoq_flop_bank.sv'} {ROOT / 'rtl' / 'common' / 'fpga' / 'rdoq_tristate_pads.sv'} -v {ROOT / 'flow' / 'yosys' / 'trellis_bb.v'}"
# the probe's enable path against a limit that any route meets
ENABLE_LIMIT = 20.0


def run(command, log, extra_env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT,
                                env=dict(os.environ, TMPDIR="/tmp", **(extra_env or {})))
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {TIMEOUT} s: {' '.join(map(str, command))}\n")
        return None, ""
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def io_logic_words(config, location, site):
    # words and enums of one I/O logic site in the tiles at one location
    count, inside = 0, False
    for line in config.splitlines():
        if line.startswith("."):
            match = re.match(r"\.tile \w*?R(\d+)C(\d+):", line)
            inside = match is not None and (int(match[1]), int(match[2])) == location
        elif inside and site + "." in line:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--pads", default=str(ROOT / "rtl" / "host" / "rdoq_usb_pads.sv"))
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    pins, _ = load_package(DEFAULT_IODB)
    io_logic = load_io_logic(DEFAULT_TILEGRID, DEFAULT_TILEDATA, pins)
    probe_site = "IOLOGIC" + pins[SPICB0_PIN]["pio"]
    control_site = "IOLOGIC" + pins[CONTROL_PIN]["pio"]

    passed, failed = 0, 0

    def record(name, ok, detail=""):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")
        if ok:
            passed += 1
        else:
            failed += 1

    record("database_spicb0", not io_logic[SPICB0_PIN]["configurable"] and io_logic[CONTROL_PIN]["configurable"],
           f"{SPICB0_PIN} {io_logic[SPICB0_PIN]}, {CONTROL_PIN} {io_logic[CONTROL_PIN]}")

    # pad[0] on AD3 with its registers in I/O logic, then in the fabric
    for case, fabric_bits in (("io_cell", 0), ("fabric", 1)):
        work = build / case
        work.mkdir(exist_ok=True)
        netlist, config, bitstream = work / "probe.json", work / "probe.config", work / "probe.bit"
        for stale in (netlist, config, bitstream):
            stale.unlink(missing_ok=True)

        code, _ = run(["yosys", "-q", "-p",
                       f"read_slang -G FABRIC_BITS={fabric_bits} --top usb_pads_probe {args.pads} {FLOPS} {PROBE}; "
                       f"synth_ecp5 -top usb_pads_probe -json {netlist}"], work / "synth.log")
        if code != 0 or not netlist.is_file():
            record(f"{case}_synth", False, f"yosys rc {code}, see {work / 'synth.log'}")
            continue
        # the routed pad delays of the fabric case are read by the full image's
        # pad route script, once against the budget's limits and once against
        # limits that no route meets
        pad_report = work / "pad_routes.txt"
        pad_report.unlink(missing_ok=True)
        code, _ = run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1",
                       "--json", str(netlist), "--lpf", str(LPF), "--textcfg", str(config),
                       "--pre-place", str(FLOORPLAN), "--post-route", str(PAD_ROUTES)], work / "pnr.log",
                      {"PAD_REPORT": str(pad_report), "PAD_LIMITS": f"pad[0]:{PAD_LIMITS[0]}:{PAD_LIMITS[1]}",
                       "ENABLE_LIMITS": f"pad:{ENABLE_LIMIT}"})
        if code != 0 or not config.is_file():
            record(f"{case}_pnr", False, f"nextpnr rc {code}, see {work / 'pnr.log'}")
            continue
        if fabric_bits:
            text = pad_report.read_text() if pad_report.is_file() else ""
            arcs = re.findall(r"^pad\[0\]\s+(input|output)\s+\S+\s+([\d.]+)\s+[\d.]+\s+(met|FAILED)$", text, re.M)
            summary = re.search(r"^pad routes: (\d+) failed$", text, re.M)
            enables = re.findall(r"^pad\[0\]\s+\S+\s+([\d.]+)\s+[\d.]+\s+(met|FAILED)$", text, re.M)
            record(f"{case}_pad_routes_met", summary is not None and summary.group(1) == "0"
                   and {kind for kind, _, _ in arcs} == {"input", "output"} and all(ok == "met" for _, _, ok in arcs)
                   and len(enables) == 1 and enables[0][1] == "met", f"see {pad_report}")
            for kind, delay, _ in arcs:
                print(f"  {case}: pad[0] {kind} route {delay} ns")
            for delay, _ in enables:
                print(f"  {case}: pad[0] enable path {delay} ns")

            planted = work / "pad_routes_planted.txt"
            planted.unlink(missing_ok=True)
            run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1",
                 "--json", str(netlist), "--lpf", str(LPF), "--pre-place", str(FLOORPLAN),
                 "--post-route", str(PAD_ROUTES)], work / "pnr_planted.log",
                {"PAD_REPORT": str(planted), "PAD_LIMITS": "pad[0]:0.05:0.05", "ENABLE_LIMITS": "pad:0.05"})
            text = planted.read_text() if planted.is_file() else ""
            summary = re.search(r"^pad routes: (\d+) failed$", text, re.M)
            record(f"{case}_pad_routes_planted_limit_fails", summary is not None and int(summary.group(1)) > 0,
                   f"see {planted}")
            record(f"{case}_enable_path_planted_limit_fails",
                   re.search(r"^pad\[0\]\s+\S+\s+[\d.]+\s+0\.05\s+FAILED$", text, re.M) is not None,
                   f"see {planted}")
        text = config.read_text()
        probe_words = io_logic_words(text, io_logic[SPICB0_PIN]["location"], probe_site)
        control_words = io_logic_words(text, io_logic[CONTROL_PIN]["location"], control_site)
        pack_code, pack_output = run(["ecppack", "--input", str(config), "--bit", str(bitstream)], work / "ecppack.log")
        check_code, check_output = run([sys.executable, str(CHECKER), "--lpf", str(LPF), "--json", str(netlist),
                                        "--top", "usb_pads_probe"], work / "check_pins.log")
        flagged = re.search(r"^\[iologic\] pad\[0\] on " + SPICB0_PIN, check_output, re.M) is not None
        both = re.search(r"^\[iologic\] pad\[0\] on \w+ asks for I/O logic \(input register, output register\)",
                         check_output, re.M) is not None
        listed = re.search(r"^\s+pad\[0\]\s+" + SPICB0_PIN + r"\s", check_output, re.M) is not None

        record(f"{case}_control_pin_packed", control_words > 0, f"{control_words} {control_site} lines on {CONTROL_PIN}")
        if fabric_bits:
            record(f"{case}_not_packed", probe_words == 0, f"{probe_words} {probe_site} lines on {SPICB0_PIN}")
            record(f"{case}_ecppack_passes", pack_code == 0 and bitstream.is_file(),
                   f"rc {pack_code}: {pack_output.strip()[-200:]}")
            record(f"{case}_check_pins_lists", listed and not flagged, f"listed {listed}, flagged {flagged}")
        else:
            record(f"{case}_packed", probe_words > 0, f"{probe_words} {probe_site} lines on {SPICB0_PIN}")
            record(f"{case}_ecppack_fails", pack_code not in (0, None) and probe_site in pack_output,
                   f"rc {pack_code}: {pack_output.strip()[-200:]}")
            record(f"{case}_check_pins_flags", both and check_code == 1, f"rc {check_code}, flagged {flagged}, "
                                                                          f"both registers named {both}")
        print(f"  {case}: ecppack rc {pack_code}, {pack_output.strip().splitlines()[-1] if pack_output.strip() else 'no output'}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
