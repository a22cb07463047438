#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# every LPF clock with its target in MHz, which the LPF must not lower; the
# fabric clocks must be timed, the others drive only PLL, edge clock and I/O
# cells, in which nextpnr finds no register path
CLOCKS = {
    "clk_core": (54.0, "fabric"),
    "rx_sclk": (120.0, "fabric"),
    "tx_sclk": (120.0, "fabric"),
    "clk_sdram": (125.0, "fabric"),
    "clk_usb": (100.0, "fabric"),
    "osc_25m": (25.0, "io"),
    "rx_clk": (240.0, "io"),
    "clk_tx_pll": (240.0, "io"),
    "clk_sdram_shift": (125.0, "io"),
    "usb_clk": (100.0, "io"),
}

ROUTED = "Info: Routing complete."
FINISHED = "Info: Program finished normally."
CRITICAL = re.compile(r"^Info: Critical path report for ")
FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock +'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
NO_FMAX = "Info: No Fmax available; no interior timing paths found in design."
NO_PATHS = re.compile(r"^Info: Clock '(.+)' has no interior paths")
HISTOGRAM = "Info: Slack histogram:"
# nextpnr 0.11.1 prints the count and up to ten violations only when the count
# is not zero, between the critical paths and the Fmax lines
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (?:clock '(.+)'|path '(.+)' -> '(.+)'):$")
TALLY = re.compile(r"^(\d+) warnings?, (\d+) errors?$")
CROSSING_TOTAL = re.compile(r"^crossing routes: (\d+) arcs, (\d+) failed$")
BUSES = re.compile(r"^synchronized buses: (\d+), worst skew ([\d.]+) ns$")
PAD_TOTAL = re.compile(r"^pad routes: (\d+) failed$")
REFUSED_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained")


def clock_name(net):
    net = re.sub(r"^(posedge|negedge) ", "", net)
    net = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    return net[:-len("$TRELLIS_IO_IN")] if net.endswith("$TRELLIS_IO_IN") else net


def read_log(path):
    """Figures of the timing report after routing, the last of the log."""
    lines = path.read_text(errors="replace").splitlines()
    routed = max((i for i, line in enumerate(lines) if line == ROUTED), default=None)
    if routed is None:
        raise ValueError("routing did not complete")
    if FINISHED not in lines[routed:]:
        raise ValueError("nextpnr did not finish")
    tail = lines[routed:]
    first_fmax = next((i for i, line in enumerate(tail) if FMAX.match(line) or line == NO_FMAX), None)
    if first_fmax is None:
        raise ValueError("no Fmax section after routing")
    if not any(CRITICAL.match(line) for line in tail[:first_fmax]):
        raise ValueError("no critical path section after routing")
    if HISTOGRAM not in tail[first_fmax:]:
        raise ValueError("no slack histogram after routing")

    # hold, from the critical path section only
    counts = [int(m.group(1)) for line in tail[:first_fmax] if (m := HOLD_COUNT.match(line))]
    paths = [m for line in tail[:first_fmax] if (m := HOLD_PATH.match(line))]
    stray = [line for line in tail[first_fmax:] if HOLD_COUNT.match(line) or HOLD_PATH.match(line)]
    if len(counts) > 1 or stray or (not counts and paths) or (counts and len(paths) != min(counts[0], 10)):
        raise ValueError(f"hold section unparsed ({len(counts)} counts, {len(paths)} listed paths, "
                         f"{len(stray)} outside the critical path section)")
    hold = counts[0] if counts else 0
    hold_clocks = set()
    for match in paths:
        for group in match.groups()[1:]:
            if group and group != "<async>":
                hold_clocks.add(clock_name(group))

    # every error that nextpnr counted must be one that this script has read
    errors = sum(line.startswith("ERROR:") for line in lines)
    tallies = [int(m.group(2)) for line in lines if (m := TALLY.match(line))]
    if (tallies[-1] if tallies else 0) != errors:
        raise ValueError(f"log counts {tallies[-1] if tallies else 0} errors, {errors} ERROR lines found")

    fmax, no_paths = {}, set()
    for line in tail[first_fmax:]:
        if match := FMAX.match(line):
            fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
        elif match := NO_PATHS.match(line):
            no_paths.add(clock_name(match.group(1)))
    return {"hold": hold, "hold_clocks": hold_clocks, "fmax": fmax, "no_paths": no_paths}


def path_summary(path):
    logic = sum(step["delay"] for step in path["path"] if step["type"] != "routing")
    routing = sum(step["delay"] for step in path["path"] if step["type"] == "routing")
    start = path["path"][0]["from"]
    end = path["path"][-1]["to"]
    return logic, routing, f"{start['cell']} {start['loc']} -> {end['cell']} {end['loc']}"


def last_line(path, pattern):
    lines = path.read_text().splitlines() if path.is_file() else []
    return next((m for line in reversed(lines) if (m := pattern.match(line))), None), lines


def summarize(report_path, clocks):
    """Per clock cells and the failures of one seed."""
    folder = report_path.parent
    failures = []
    cells = {}

    status = folder / "pnr.status"
    status_text = status.read_text().strip() if status.is_file() else "no status"
    if status_text != "exit 0":
        failures.append(f"nextpnr {status_text}")
    command = folder / "pnr.command"
    if not command.is_file():
        failures.append("no command line recorded")
    else:
        for option in REFUSED_OPTIONS:
            if option in command.read_text().split():
                failures.append(f"run with {option}")

    try:
        report_fmax = {clock_name(net): figures for net, figures in json.loads(report_path.read_text())["fmax"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"unreadable report ({error})")
        report_fmax = None
    try:
        log = read_log(folder / "pnr.log")
    except (OSError, ValueError) as error:
        failures.append(f"log: {error}")
        log = None

    if log is not None and report_fmax is not None:
        for clock, (target, kind) in clocks.items():
            if clock in log["fmax"]:
                achieved, constraint = log["fmax"][clock]
                if clock not in report_fmax or abs(report_fmax[clock]["achieved"] - achieved) > 0.01:
                    failures.append(f"{clock}: log and report disagree")
                slack = 1000.0 / target - 1000.0 / achieved
                hold = "met" if log["hold"] == 0 else ("FAILED" if clock in log["hold_clocks"] else "unknown")
                ok = achieved >= target and constraint >= target - 0.01 and hold == "met"
                if achieved < target:
                    failures.append(f"{clock}: {achieved:.2f} MHz below {target:.1f}")
                if constraint < target - 0.01:
                    failures.append(f"{clock}: constraint {constraint:.1f} MHz below the target {target:.1f}")
                cells[clock] = f"{achieved:7.2f} {slack:+6.2f} {hold:>6}{'' if ok else ' *'}"
            elif kind == "io":
                # listed, never counted as met
                cells[clock] = f"{'no register path' if clock in log['no_paths'] else 'no timing domain':>21}"
            else:
                failures.append(f"{clock}: not timed")
                cells[clock] = f"{'not timed':>21} *"
        for clock in sorted(set(log["fmax"]) - set(clocks)):
            failures.append(f"{clock}: not a planned clock")
        if log["hold"]:
            named = ", ".join(sorted(log["hold_clocks"])) or "none named"
            failures.append(f"{log['hold']} hold violations ({named})")

    # routed crossings and pad routes, written by the post-route scripts
    match, lines = last_line(folder / "crossing_routes.txt", CROSSING_TOTAL)
    buses, _ = last_line(folder / "crossing_routes.txt", BUSES)
    if not match or lines[-1] != match.group(0) or not buses:
        failures.append("crossing routes missing or incomplete")
        crossing_cell = bus_cell = "missing"
    else:
        crossing_cell = f"{match.group(1)} arcs, {match.group(2)} failed"
        bus_cell = f"{buses.group(1)}, skew {buses.group(2)} ns"
        if int(match.group(2)):
            failures.append(f"crossing routes: {match.group(2)} failed")
    match, lines = last_line(folder / "pad_routes.txt", PAD_TOTAL)
    if not match or lines[-1] != match.group(0):
        failures.append("pad routes missing or incomplete")
        pad_cell = "missing"
    else:
        pad_cell = f"{match.group(1)} failed"
        if int(match.group(1)):
            failures.append(f"pad routes: {match.group(1)} failed")
    hold_cell = "unread" if log is None else f"{log['hold']} violations"
    extra = {"hold": hold_cell, "crossings": crossing_cell, "buses": bus_cell, "pad routes": pad_cell,
             "run": re.sub(r"^stopped at the time limit of", "time limit", status_text)}
    return cells, extra, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each seed, with pnr.log and the route reports beside it")
    parser.add_argument("--bar", action="store_true",
                        help="pass when the first seed and at least one other meet every check")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME:MHZ[:io]",
                        help="replaces the clock table, for test designs")
    parser.add_argument("--paths", action="store_true", help="list the critical path of every clock pair")
    arguments = parser.parse_args()

    clocks = CLOCKS
    if arguments.clock:
        clocks = {}
        for entry in arguments.clock:
            name, mhz, *kind = entry.split(":")
            clocks[name] = (float(mhz), kind[0] if kind else "fabric")

    seeds = []
    for name in arguments.reports:
        path = Path(name)
        label = re.sub(r"^seed", "seed ", path.parent.name)
        if any(label == other[0] for other in seeds):
            label = f"{path.parent.parent.name}/{path.parent.name}"
        seeds.append((label, *summarize(path, clocks)))

    width = 23
    print(f"{'clock':16} {'target':>6}  " + "".join(f"{label:{width}}" for label, *_ in seeds))
    print(f"{'':16} {'MHz':>6}  " + "".join(f"{'    MHz  slack   hold':{width}}" for _ in seeds))
    for clock, (target, _) in clocks.items():
        print(f"{clock:16} {target:6.1f}  " + "".join(f"{cells.get(clock, 'unread'):{width}}" for _, cells, _, _ in seeds))
    for row in ("hold", "crossings", "buses", "pad routes", "run"):
        print(f"{row:24}" + "".join(f"{extra[row]:{width}}" for _, _, extra, _ in seeds))
    print("slack in ns from the achieved and target periods; * marks a clock that fails")
    untimed = [clock for clock, (_, kind) in clocks.items() if kind == "io"]
    if untimed:
        print(f"not timed by nextpnr, as they clock no fabric register: {', '.join(untimed)}")

    passed = []
    for label, _, _, failures in seeds:
        for failure in failures:
            print(f"{label}: {failure}")
        print(f"{label}: {'met' if not failures else 'FAILED'}")
        if arguments.paths:
            try:
                report = json.loads(Path(arguments.reports[len(passed)]).read_text())
            except (OSError, ValueError):
                report = {}
            for path in report.get("critical_paths", []):
                logic, routing, ends = path_summary(path)
                print(f"    {path['from']} -> {path['to']}: {logic + routing:.2f} ns "
                      f"({logic:.2f} logic, {routing:.2f} routing) {ends}")
        passed.append(not failures)
    if arguments.bar:
        ok = passed[0] and any(passed[1:])
        print(f"release bar: {seeds[0][0]} {'met' if passed[0] else 'FAILED'}, "
              f"{sum(passed[1:])} of {len(passed) - 1} other seeds met, {'met' if ok else 'FAILED'}")
    else:
        ok = all(passed)
        print(f"{sum(passed)} of {len(passed)} seeds met")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
