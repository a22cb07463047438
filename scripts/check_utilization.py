#!/usr/bin/env python3
"""Check the packed image against the first release's limits of the specification (Device utilization)."""
import argparse
import re
import sys

# LUT cells after packing, block RAMs and multipliers of the first release
LIMITS = {"TRELLIS_COMB": 66900, "DP16KD": 178, "MULT18X18D": 96}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="nextpnr log of the pack")
    args = parser.parse_args()
    text = open(args.log).read()
    # the device utilisation table that nextpnr prints after packing
    used = {}
    for kind, count in re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*\d+\s+\d+%$", text, re.M):
        used.setdefault(kind, int(count))
    failures = 0
    for kind, limit in LIMITS.items():
        if kind not in used:
            print(f"FAIL {kind}: no count in {args.log}")
            failures += 1
            continue
        ok = used[kind] <= limit
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {kind}: {used[kind]:,} against at most {limit:,}")
    print("utilization:", "FAILED" if failures else "ok")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
