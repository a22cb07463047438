#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SUMMARY = ROOT / "scripts" / "pnr_summary.py"
PADS = Path("rtl/host/rdoq_usb_pads.sv")
# the pad group's release flops and I/O cells, in the view and with the cell declaration of the full image's synthesis
FLOPS = "rtl/common/fpga/rdoq_flop_bank.sv rtl/common/fpga/rdoq_tristate_pads.sv -v flow/yosys/trellis_bb.v"
PROBE = Path("tests/cases/pins/usb_pads_probe.sv")
LPF = Path("tests/cases/pins/usb_pads_probe.lpf")
POST_ROUTE = Path("flow/full/post_route.py")
# the pin probe's clock, whose target its LPF sets
CLOCK = ["--clock", "clk:50"]
# figures written into the edited cases, below the 50 MHz target
BELOW_TARGET = "39.35"
LOWERED = "40"
# the route limits of usb_data[9] in the I/O budget, on the probe's fabric pad
PAD_LIMITS = "pad[0]:1.3:2.5"
TIME_LIMIT = "300"

CASES = {
    "good": "seed 1: met",
    "hold_violation": "1 hold violations (clk)",
    "missing_histogram": "no slack histogram",
    "missing_critical_paths": "no critical path section",
    "unfinished_log": "did not finish",
    "missing_bus_line": "crossing routes missing",
    "hold_count_unlisted": "hold section unparsed",
    "uncounted_error": "errors,",
    "below_target": f"clk: {BELOW_TARGET} MHz below 50.0",
    "lowered_constraint": f"constraint {float(LOWERED):.1f} MHz below the target",
    "allow_fail": "run with --timing-allow-fail",
    "time_limit": "time limit",
    "bar_met": "1 of 2 other seeds met, met",
    "bar_first_seed_fails": "release bar: seed 1 FAILED, 2 of 2 other seeds met, FAILED",
    "bar_no_other_seed": "0 of 2 other seeds met, FAILED",
    "missing_seed": "FAILED",
}

# the last routed critical path of the probe clock, copied into the hold case
CLOCK_PATH = re.compile(r"^Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):\n"
                        r"((?:Info: .*\n)*?Info: [\d.]+ ns logic, [\d.]+ ns routing\n)", re.M)
FMAX_LINE = re.compile(r"^(?=Info: Max frequency for clock )", re.M)
FINISHED = re.compile(r"^(?=Info: Program finished normally\.$)", re.M)


def summary(*arguments):
    result = subprocess.run([sys.executable, str(SUMMARY), *CLOCK, *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def substitute(text, pattern, replacement, last=False):
    """Every match, or only the last one, replaced; the count of matches replaced."""
    pattern = re.compile(pattern, re.M) if isinstance(pattern, str) else pattern
    matches = list(pattern.finditer(text))
    if last:
        matches = matches[-1:]
    for match in reversed(matches):
        text = text[:match.start()] + match.expand(replacement) + text[match.end():]
    return text, len(matches)


def edited(source, folder, edits):
    """A copy of one seed folder with (file, pattern, replacement, last) edits, each of which must match."""
    if folder.parent.exists():
        shutil.rmtree(folder.parent)
    shutil.copytree(source, folder)
    for file, pattern, replacement, last in edits:
        text, count = substitute((folder / file).read_text(), pattern, replacement, last)
        if count == 0:
            shown = pattern if isinstance(pattern, str) else pattern.pattern
            raise ValueError(f"edit of {file} matched nothing: {shown!r}")
        (folder / file).write_text(text)
    return folder / "report.json"


def route_probe(build):
    """The pin probe synthesized and routed into build/good/seed1 as flow/full/pnr.sh records a seed."""
    netlist = build / "probe.json"
    out = build / "good" / "seed1"
    if out.parent.exists():
        shutil.rmtree(out.parent)
    out.mkdir(parents=True)
    netlist.unlink(missing_ok=True)

    synth_log = build / "synth.log"
    result = subprocess.run(["yosys", "-q", "-l", str(synth_log), "-p",
                             f"read_slang -G FABRIC_BITS=1 --top usb_pads_probe {PADS} {FLOPS} {PROBE}; "
                             f"synth_ecp5 -top usb_pads_probe -json {netlist}"],
                            cwd=ROOT, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not netlist.is_file():
        return None, f"yosys rc {result.returncode}, see {synth_log}"

    # an empty crossing list, as the probe has one clock
    crossings = build / "crossings.txt"
    crossings.write_text("")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1",
               "--json", str(netlist), "--lpf", str(LPF), "--pre-place", "tests/pins/probe_floorplan.py",
               "--post-route", str(POST_ROUTE),
               "--report", str(out / "report.json"), "-l", str(out / "pnr.log")]
    (out / "pnr.command").write_text(" ".join(command) + "\n")
    environment = dict(os.environ, TMPDIR="/tmp", CROSSINGS=str(crossings),
                       CROSSING_REPORT=str(out / "crossing_routes.txt"),
                       PAD_REPORT=str(out / "pad_routes.txt"), PAD_LIMITS=PAD_LIMITS)
    with open(out / "pnr.out", "w") as listing:
        result = subprocess.run(["timeout", "--kill-after=60", TIME_LIMIT, *command], cwd=ROOT,
                                stdout=listing, stderr=subprocess.STDOUT, env=environment)
    if result.returncode in (124, 137):
        status = f"stopped at the time limit of {TIME_LIMIT} s"
    else:
        status = f"exit {result.returncode}"
    (out / "pnr.status").write_text(status + "\n")
    if result.returncode != 0 or not (out / "report.json").is_file():
        return None, f"nextpnr {status}, see {out / 'pnr.log'} and {out / 'pnr.out'}"
    return out, ""


def hold_edits(log):
    """The last routed clock path listed again as a hold violation, with its error counted."""
    paths = list(CLOCK_PATH.finditer(log))
    if not paths:
        raise ValueError("no critical path of the probe clock in pnr.log")
    net, body = paths[-1].groups()
    section = (f"Info: 1 Hold/min time violations (showing 10 worst paths):\n\n"
               f"ERROR: Hold/min time violation for clock '{net}':\n{body}\n").replace("\\", "\\\\")
    return [("pnr.log", FMAX_LINE, section, True),
            ("pnr.log", FINISHED, "0 warnings, 1 error\n\n", True),
            ("pnr.status", r"^exit 0$", "exit 1", False)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    passed, failed = 0, 0

    def record(name, ok, output):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print("    " + output.strip().replace("\n", "\n    "))
        passed += ok
        failed += not ok

    def finish():
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    # every case is an edit of this run, so none is judged without it
    good_folder, detail = route_probe(build)
    if good_folder is None:
        record("probe_run", False, detail)
        for name in CASES:
            record(name, False, "not run, the pin probe was not routed")
        return finish()
    good = good_folder / "report.json"

    code, output = summary(good)
    record("good", code == 0 and CASES["good"] in output, output)

    reports = {}
    edits = {
        "hold_violation": None,
        "missing_histogram": [("pnr.log", r"^Info: Slack histogram:\n", "", False)],
        "missing_critical_paths": [("pnr.log", r"^Info: Critical path report for ", "Info: Path for ", False)],
        "unfinished_log": [("pnr.log", r"^Info: Program finished normally\.\n?", "", False)],
        "missing_bus_line": [("crossing_routes.txt", r"^synchronized buses: .*\n", "", False)],
        # a hold count whose listed paths were cut off
        "hold_count_unlisted": [("pnr.log", FMAX_LINE,
                                 "Info: 2 Hold/min time violations (showing 10 worst paths):\n\n", True)],
        # an error that nextpnr counted and the script did not read
        "uncounted_error": [("pnr.log", FINISHED, "1 warning, 1 error\n\n", True)],
        "below_target": [("pnr.log", r"^(Info: Max frequency for clock +'[^']+': )[\d.]+ MHz \((?:PASS|FAIL) at",
                          rf"\g<1>{BELOW_TARGET} MHz (FAIL at", False),
                         ("report.json", r'"achieved": [-+\d.eE]+', f'"achieved": {BELOW_TARGET}', False)],
        "lowered_constraint": [("pnr.log", r"^(Info: Max frequency for clock .*\((?:PASS|FAIL) at )[\d.]+ MHz\)",
                                rf"\g<1>{float(LOWERED):.2f} MHz)", False),
                               ("report.json", r'"constraint": [-+\d.eE]+', f'"constraint": {LOWERED}', False)],
        "allow_fail": [("pnr.command", r"^nextpnr-ecp5 ", "nextpnr-ecp5 --timing-allow-fail ", False)],
        "time_limit": [("pnr.status", r"^exit 0$", f"stopped at the time limit of {TIME_LIMIT} s", False)],
        "other": [],
    }
    for name, case_edits in edits.items():
        try:
            if case_edits is None:
                case_edits = hold_edits((good_folder / "pnr.log").read_text())
            reports[name] = edited(good_folder, build / name / "seed1", case_edits)
        except (OSError, ValueError) as error:
            if name in CASES:
                record(name, False, str(error))
            else:
                print(f"    {name}: {error}")
            continue
        if name in CASES:
            code, output = summary(reports[name])
            if name == "hold_violation":
                ok = code == 1 and CASES[name] in output and "FAILED *" in output
            else:
                ok = code == 1 and CASES[name] in output
            record(name, ok, output)

    # the bar: the first seed and at least one other
    bars = {
        "bar_met": (0, ["good", "hold_violation", "other"]),
        "bar_first_seed_fails": (1, ["hold_violation", "good", "other"]),
        "bar_no_other_seed": (1, ["good", "hold_violation", "below_target"]),
    }
    reports["good"] = good
    for name, (expected, seeds) in bars.items():
        absent = [seed for seed in seeds if seed not in reports]
        if absent:
            record(name, False, f"not run, no {', '.join(absent)} case")
            continue
        code, output = summary("--bar", *(reports[seed] for seed in seeds))
        record(name, code == expected and CASES[name] in output, output)

    absent = build / "absent"
    if absent.exists():
        shutil.rmtree(absent)
    code, output = summary(absent / "report.json")
    record("missing_seed", code == 1 and CASES["missing_seed"] in output, output)

    return finish()


if __name__ == "__main__":
    sys.exit(main())
