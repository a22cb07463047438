#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        print("usage: pnr_summary.py report.json...")
        return 2
    failed = 0
    print(f"{'report':40} {'clock':24} {'achieved MHz':>13} {'target MHz':>11}  result")
    for path in sys.argv[1:]:
        report_path = Path(path)
        if not report_path.is_file():
            print(f"{path:40} missing")
            failed += 1
            continue
        report = json.loads(report_path.read_text())
        fmax = report.get("fmax", {})
        if not fmax:
            print(f"{path:40} no clock figures")
            failed += 1
        for clock, figures in sorted(fmax.items()):
            achieved, target = figures["achieved"], figures["constraint"]
            ok = achieved >= target
            failed += not ok
            print(f"{path:40} {clock:24} {achieved:13.1f} {target:11.1f}  {'met' if ok else 'FAILED'}")
    print(f"{failed} clock constraints failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
