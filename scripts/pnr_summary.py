#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# every fabric clock with its target in MHz, which the LPF must not lower
TARGETS = {
    "clk_core": 54.0,
    "rx_sclk": 120.0,
    "tx_sclk": 120.0,
    "clk_sdram": 125.0,
    "clk_usb": 100.0,
}

# clocks that only drive I/O cells, so nextpnr finds no register path on them
IO_ONLY = ["clk_sdram_shift"]

HOLD = re.compile(r"^Info: (\d+) Hold/min time violations")
NO_PATHS = re.compile(r"^Info: Clock '(.+)' has no interior paths")
FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock +'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
FINISHED = "Info: Program finished normally."
CROSSING_TOTAL = re.compile(r"^crossing routes: (\d+) arcs, (\d+) failed$")
PAD_TOTAL = re.compile(r"^pad routes: (\d+) failed$")


def clock_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def read_log(path):
    # the figures after routing are the last block of each kind in the log
    lines = path.read_text(errors="replace").splitlines()
    last_route = max((i for i, line in enumerate(lines) if line.startswith("Info: Routing complete")), default=None)
    if last_route is None:
        raise ValueError("routing did not complete")
    if FINISHED not in lines[last_route:]:
        raise ValueError("nextpnr did not finish")
    hold, no_paths, fmax = 0, set(), {}
    for line in lines[last_route:]:
        if match := HOLD.match(line):
            hold = int(match.group(1))
        elif match := NO_PATHS.match(line):
            no_paths.add(clock_name(match.group(1)))
        elif match := FMAX.match(line):
            fmax[clock_name(match.group(1))] = float(match.group(2))
    return hold, no_paths, fmax


def path_summary(path):
    logic = sum(step["delay"] for step in path["path"] if step["type"] != "routing")
    routing = sum(step["delay"] for step in path["path"] if step["type"] == "routing")
    start = path["path"][0]["from"]
    end = path["path"][-1]["to"]
    return logic, routing, f"{start['cell']} {start['loc']} -> {end['cell']} {end['loc']}"


def summarize(report_path, log_path, show_paths):
    failed = 0
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        print(f"{report_path}: unreadable report ({error})")
        return 1
    try:
        hold, no_paths, log_fmax = read_log(log_path)
    except (OSError, ValueError) as error:
        print(f"{log_path}: {error}")
        return 1

    fmax = {clock_name(net): figures for net, figures in report.get("fmax", {}).items()}
    for clock, target in TARGETS.items():
        if clock not in fmax:
            print(f"{report_path}  {clock:16} missing from the report  FAILED")
            failed += 1
            continue
        achieved, constraint = fmax[clock]["achieved"], fmax[clock]["constraint"]
        ok = achieved >= target and constraint >= target - 0.01
        if clock in log_fmax and abs(log_fmax[clock] - achieved) > 0.01:
            ok = False
            print(f"{report_path}  {clock:16} log and report disagree ({log_fmax[clock]:.2f} MHz)")
        note = "" if constraint >= target - 0.01 else f" (constraint {constraint:.1f} below the target)"
        print(f"{report_path}  {clock:16} {achieved:8.2f} MHz  target {target:6.1f}  "
              f"{'met' if ok else 'FAILED'}{note}")
        failed += not ok
    for clock in sorted(set(fmax) - set(TARGETS)):
        print(f"{report_path}  {clock:16} {fmax[clock]['achieved']:8.2f} MHz  not a planned clock  FAILED")
        failed += 1
    for clock in IO_ONLY:
        if clock not in no_paths:
            print(f"{report_path}  {clock:16} expected to have no interior paths  FAILED")
            failed += 1

    print(f"{report_path}  hold/min violations {hold}  {'met' if hold == 0 else 'FAILED'}")
    failed += hold != 0

    # routed crossings, written by the post-route script beside the report
    routes = report_path.with_name("crossing_routes.txt")
    lines = routes.read_text().splitlines() if routes.exists() else []
    match = CROSSING_TOTAL.match(lines[-1]) if lines else None
    if not match:
        print(f"{report_path}  crossing routes missing or incomplete  FAILED")
        failed += 1
    else:
        crossing_failed = int(match.group(2))
        print(f"{report_path}  crossing routes {match.group(1)} arcs, {crossing_failed} out of bounds  "
              f"{'met' if crossing_failed == 0 else 'FAILED'}")
        failed += crossing_failed != 0

    # routed pad to fabric flop delays, the same way
    pads = report_path.with_name("pad_routes.txt")
    lines = pads.read_text().splitlines() if pads.exists() else []
    match = PAD_TOTAL.match(lines[-1]) if lines else None
    if not match:
        print(f"{report_path}  pad routes missing or incomplete  FAILED")
        failed += 1
    else:
        pad_failed = int(match.group(1))
        for line in lines[1:-1]:
            print(f"{report_path}  pad route {' '.join(line.split())}")
        failed += pad_failed != 0

    if show_paths:
        for path in report.get("critical_paths", []):
            logic, routing, ends = path_summary(path)
            print(f"    {path['from']} -> {path['to']}: {logic + routing:.2f} ns "
                  f"({logic:.2f} logic, {routing:.2f} routing) {ends}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each seed, with its pnr.log beside it")
    parser.add_argument("--paths", action="store_true", help="list the critical path of every clock pair")
    arguments = parser.parse_args()

    failed = 0
    for name in arguments.reports:
        report_path = Path(name)
        failed += summarize(report_path, report_path.with_name("pnr.log"), arguments.paths)
    print(f"{failed} timing checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
