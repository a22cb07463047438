#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutation", "faults.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check"]

# fixed operator list: name, pattern, replacement, file kinds
OPERATORS = [
    ("equal-invert", r"==", "!=", "rtl"),
    ("plus-to-minus", r"(?<=[\w)\]]) \+ (?=[\w(])", " - ", "rtl"),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<=", "rtl"),
    ("and-to-or", r"&&", "||", "rtl"),
    ("invert-condition", r"if \((?!!)", "if (!", "rtl"),
    ("pin-move", r'LOCATE COMP "([^"]+)" SITE "([A-Z]+)(\d+)"', None, "lpf"),
    ("iotype-single-ended", r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", "lpf"),
    ("constraint-drop", r"^LOCATE COMP .*$", "", "lpf"),
]

# file groups and the check that must catch a fault in them
TARGETS = [
    ("rtl/engine/", ".sv", "rtl", "make -C tests/engine check"),
    ("rtl/link/rdoq_rx", ".sv", "rtl", "make -C tests/rx_link check"),
    ("rtl/link/rdoq_tx", ".sv", "rtl", "make -C tests/tx_link check"),
    ("rtl/bridge/", ".sv", "rtl", "make -C tests/bridge check"),
    ("rtl/level/", ".sv", "rtl", "make -C tests/level check"),
    ("rtl/tile/", ".sv", "rtl", "make -C tests/tile check"),
    ("constraints/", ".lpf", "lpf", "python3 scripts/check_pins.py --lpf constraints/rdoq_top.lpf --rtl rtl/top/rdoq_top.sv"),
]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def code_part(line, kind):
    marker = "//" if kind == "rtl" else "#"
    return line.split(marker, 1)[0]


def candidates(kind):
    files = []
    for prefix, suffix, target_kind, check in TARGETS:
        if target_kind != kind:
            continue
        folder = os.path.join(ROOT, os.path.dirname(prefix))
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            path = os.path.join(os.path.dirname(prefix), name)
            if path.startswith(prefix) and name.endswith(suffix):
                files.append((path, check))
    return files


def mutate_line(operator, line):
    name, pattern, replacement, kind = operator
    code = code_part(line, kind)
    match = re.search(pattern, code, re.MULTILINE)
    if not match:
        return None
    if name == "pin-move":
        number = int(match.group(3))
        moved = f'LOCATE COMP "{match.group(1)}" SITE "{match.group(2)}{number % 30 + 1}"'
        return line[:match.start()] + moved + line[match.end():]
    return line[:match.start()] + replacement + line[match.end():]


def draw(count, seed, kind):
    rows = read_table()
    generator = random.Random(seed)
    operators = [op for op in OPERATORS if op[3] == kind]
    files = candidates(kind)
    if not files:
        sys.exit(f"no {kind} files to draw from")
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        path, check = generator.choice(files)
        operator = generator.choice(operators)
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        number = generator.randrange(len(lines))
        mutated = mutate_line(operator, lines[number])
        if mutated is None or mutated == lines[number]:
            continue
        if any(r["file"] == path and r["line"] == str(number + 1) for r in rows):
            continue
        rows.append({
            "id": str(max((int(r["id"]) for r in rows), default=0) + 1), "file": path, "line": str(number + 1),
            "operator": operator[0], "original": lines[number].strip(),
            "mutated": mutated.strip(), "check": check,
        })
        added += 1
    if added < count:
        sys.exit("could not draw enough faults")
    write_table(rows)
    print(f"drew {added} faults into {os.path.relpath(TABLE, ROOT)}")


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    listing = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True,
                             text=True, check=True).stdout.split()
    for relative in listing:
        target = os.path.join(destination, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, relative), target)


def run_check(check, cwd):
    return subprocess.run(check, shell=True, cwd=cwd, stdout=subprocess.DEVNULL,
                          stderr=subprocess.DEVNULL).returncode


def plant(row, work):
    # a copy of the tree with the row's fault, or the reason it cannot be made
    tree = os.path.join(work, f"fault{row['id']}")
    copy_tree(tree)
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return None, f"{row['file']} is gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        return None, f"line {row['line']} of {row['file']} changed"
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return tree, None


def run(selection, work, jobs):
    rows = [row for row in read_table() if not selection or row["id"] in selection]
    if not rows:
        sys.exit("fault table is empty")
    caught = missed = 0

    # each check must pass on the unchanged tree, or a caught fault proves nothing
    baseline = os.path.join(work, "baseline")
    copy_tree(baseline)
    checks = sorted({row["check"] for row in rows})
    planted = [plant(row, work) for row in rows]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        healthy_runs = {check: pool.submit(run_check, check, baseline) for check in checks}
        fault_runs = [pool.submit(run_check, row["check"], tree) if tree else None
                      for row, (tree, _) in zip(rows, planted)]
        healthy = {check: future.result() == 0 for check, future in healthy_runs.items()}
        codes = [future.result() if future else None for future in fault_runs]
    for check in checks:
        print(f"baseline {check}: {'passes' if healthy[check] else 'FAILS'}")

    for row, (tree, reason), code in zip(rows, planted, codes):
        where = f"({row['operator']} in {row['file']}:{row['line']})"
        if reason:
            print(f"fault {row['id']}: FAILED, {reason}")
            missed += 1
        elif not healthy[row["check"]]:
            print(f"fault {row['id']}: FAILED, its check fails without the fault")
            missed += 1
        elif code != 0:
            print(f"fault {row['id']}: caught by {row['check']} {where}")
            caught += 1
        else:
            print(f"fault {row['id']}: MISSED by {row['check']} {where}")
            missed += 1
    print(f"mutation: {caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--kind", choices=["rtl", "lpf"], required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--only", nargs="*", default=[])
    run_parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutation"))
    run_parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.kind)
    else:
        sys.exit(run(set(arguments.only), arguments.work, arguments.jobs))


if __name__ == "__main__":
    main()
