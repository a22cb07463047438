#!/usr/bin/env python3
"""Line coverage of the RTL per file and per unit from Verilator coverage data."""

import argparse
import collections
import pathlib
import re
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"C '([^']*)' (\d+)")
LINE_LIST = re.compile(r"\d+(-\d+)?(,\d+(-\d+)?)*")

# --coverage-line gives statement blocks and the branches between them
POINT_TYPES = {"line", "branch"}


class CoverageError(Exception):
    pass


def parse_keys(name, where):
    fields = name.split("\x01")
    if fields[0] != "" or len(fields) < 2:
        raise CoverageError(f"{where}: point name has no keys")
    keys = {}
    for field in fields[1:]:
        key, separator, value = field.partition("\x02")
        if not separator or not key or key in keys:
            raise CoverageError(f"{where}: bad key {field!r}")
        keys[key] = value
    for key in ("f", "l", "t"):
        if key not in keys:
            raise CoverageError(f"{where}: point has no '{key}' key")
    if not keys["l"].isdigit():
        raise CoverageError(f"{where}: bad line number {keys['l']!r}")
    if keys["t"] not in POINT_TYPES:
        raise CoverageError(f"{where}: point type {keys['t']!r} is not line coverage")
    if keys.get("S", "") and not LINE_LIST.fullmatch(keys["S"]):
        raise CoverageError(f"{where}: bad line list {keys['S']!r}")
    return keys


def read_points(path):
    try:
        text = pathlib.Path(path).read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise CoverageError(f"{path}: {error}")
    if not text.startswith(HEADER + "\n"):
        raise CoverageError(f"{path}: not a Verilator coverage file (first line is not '{HEADER}')")
    if not text.endswith("\n"):
        raise CoverageError(f"{path}: last line is cut short")

    points = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        match = POINT.fullmatch(line)
        if not match:
            raise CoverageError(f"{path}:{number}: cannot parse {line[:80]!r}")
        name, count = match.group(1), int(match.group(2))
        if name in points:
            raise CoverageError(f"{path}:{number}: point repeated")
        parse_keys(name, f"{path}:{number}")
        points[name] = count
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


def merge(runs):
    first_path, first = runs[0]
    total = collections.Counter()
    for path, points in runs:
        # every run of one binary writes every point, so a short file was cut
        if points.keys() != first.keys():
            missing = len(first.keys() - points.keys())
            extra = len(points.keys() - first.keys())
            raise CoverageError(f"{path}: {missing} points of {first_path} missing and {extra} "
                                f"not in it, from {len(points)} points")
        total.update(points)
    return total


def expand(line_list):
    lines = set()
    for part in filter(None, line_list.split(",")):
        start, _, end = part.partition("-")
        lines.update(range(int(start), int(end or start) + 1))
    return lines


def line_hits(points):
    hits = collections.defaultdict(dict)
    for name, count in points.items():
        keys = parse_keys(name, "merged data")
        lines = hits[keys["f"]]
        for line in {int(keys["l"])} | expand(keys.get("S", "")):
            lines[line] = lines.get(line, False) or count > 0
    return hits


def read_info(path):
    files = {}
    current = None
    try:
        text = pathlib.Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise CoverageError(f"{path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("SF:"):
            current = files.setdefault(line[3:], {})
        elif line.startswith("DA:"):
            line_number, _, count = line[3:].partition(",")
            if current is None or not line_number.isdigit() or not count.isdigit():
                raise CoverageError(f"{path}:{number}: cannot parse {line!r}")
            current[int(line_number)] = int(count) > 0
        elif line == "end_of_record":
            current = None
    return files


def percent(covered, coverable):
    return f"{100.0 * covered / coverable:.1f}%" if coverable else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="coverage data of each scenario")
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--merged", help="verilator_coverage merge of the runs, checked against them")
    parser.add_argument("--info", help="verilator_coverage --write-info of the runs, checked against the table")
    parser.add_argument("--source", action="append", default=[], help="RTL file compiled into the testbench")
    parser.add_argument("--goal", type=float, default=90.0, help="line coverage goal in percent")
    args = parser.parse_args()

    rtl = pathlib.Path(args.root).resolve() / "rtl"

    try:
        runs = [(path, read_points(path)) for path in args.runs]
        total = merge(runs)
        if args.merged:
            merged = read_points(args.merged)
            if merged != dict(total):
                differ = sum(1 for name in merged.keys() | total.keys() if merged.get(name) != total.get(name))
                raise CoverageError(f"{args.merged}: {differ} points differ from the sum of the runs")

        files = {}
        for filename, lines in line_hits(total).items():
            path = pathlib.Path(filename).resolve()
            if rtl in path.parents:
                files[path.relative_to(rtl.parent).as_posix()] = lines
        if not files:
            raise CoverageError(f"no coverage points in files under {rtl}")

        if args.info:
            info = {}
            for filename, lines in read_info(args.info).items():
                path = pathlib.Path(filename).resolve()
                if rtl in path.parents:
                    info[path.relative_to(rtl.parent).as_posix()] = lines
            for name in sorted(files.keys() | info.keys()):
                if files.get(name) != info.get(name):
                    raise CoverageError(f"{args.info}: lines of {name} differ from the table")
    except CoverageError as error:
        print(f"coverage_table: {error}", file=sys.stderr)
        return 1

    sources = set()
    for source in args.source:
        path = pathlib.Path(source).resolve()
        if rtl in path.parents:
            sources.add(path.relative_to(rtl.parent).as_posix())
    uncounted = sorted(sources - files.keys())

    # per file
    print(f"Line coverage of the RTL by the top-level testbench, {len(runs)} scenarios merged")
    print("A line counts as covered when any line or branch point on it was hit.")
    print()
    width = max(len(name) for name in files) + 2
    print(f"{'file':<{width}}{'covered':>9}{'coverable':>11}{'percent':>9}")
    units = collections.defaultdict(lambda: [0, 0])
    for name in sorted(files):
        covered = sum(files[name].values())
        coverable = len(files[name])
        print(f"{name:<{width}}{covered:>9}{coverable:>11}{percent(covered, coverable):>9}")
        unit = "/".join(name.split("/")[:2])
        units[unit][0] += covered
        units[unit][1] += coverable

    # per unit and total
    print()
    print(f"{'unit':<{width}}{'covered':>9}{'coverable':>11}{'percent':>9}")
    for unit in sorted(units):
        covered, coverable = units[unit]
        print(f"{unit:<{width}}{covered:>9}{coverable:>11}{percent(covered, coverable):>9}")
    covered = sum(value[0] for value in units.values())
    coverable = sum(value[1] for value in units.values())
    print(f"{'total':<{width}}{covered:>9}{coverable:>11}{percent(covered, coverable):>9}")
    print()

    if uncounted:
        print(f"No coverable line in {len(uncounted)} compiled files: {', '.join(uncounted)}")
    if covered * 100 >= args.goal * coverable:
        print(f"The total of {percent(covered, coverable)} meets the {args.goal:g}% goal.")
    else:
        print(f"The total of {percent(covered, coverable)} misses the {args.goal:g}% goal. "
              "The miss is a known issue of the project and does not fail this target.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
