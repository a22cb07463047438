#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# unit instance prefixes, name, count, LUTs, EBR, multipliers, all instances together
PLAN = [
    (r"g_lane\[\d+\]\.engine\.", "RDOQ engine", 2, 30000, 8, 96),
    (r"g_lane\[\d+\]\.tile_buffer\.", "Coefficient tile buffer", 2, 3000, 34, 0),
    (r"g_lane\[\d+\]\.level_buffer\.", "Level buffer and packer", 2, 2400, 34, 0),
    (r"g_lane\[\d+\]\.bridge\.", "Speed bridge", 2, 2400, 32, 0),
    (r"rx_link\.", "LVDS receive link", 1, 2500, 6, 0),
    (r"tx_link\.", "LVDS transmit link", 1, 2000, 4, 0),
    (r"trace\.", "Trace and SDRAM controller", 1, 3500, 8, 0),
    (r"host\.", "Host bridge and register bus", 1, 2500, 4, 0),
]

# slice positions taken by each cell, as nextpnr packs them
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
EBR_CELLS = ("DP16KD", "PDPW16KD")
DSP_CELLS = ("MULT18X18D",)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Per-unit utilization of the full image against the plan.")
    parser.add_argument("--netlist", required=True, help="the flattened netlist of the image")
    parser.add_argument("--top", default="rdoq_top")
    args = parser.parse_args()

    data = json.loads(Path(args.netlist).read_text())
    if args.top not in data.get("modules", {}):
        print(f"unit_report: FAIL, {args.top} missing from {args.netlist}")
        return 1

    def figures(cells):
        luts = sum(cells.get(cell, 0) * weight for cell, weight in LUT_WEIGHT.items())
        return luts, sum(cells.get(c, 0) for c in EBR_CELLS), sum(cells.get(c, 0) for c in DSP_CELLS)

    # The image is flattened before mapping, so a cell belongs to the unit
    # whose instance path begins its name. Yosys names a mapped cell after the
    # net it drives, so a cell on a net between two units may count in either.
    patterns = [(re.compile(f"^({prefix})"), index) for index, (prefix, *_) in enumerate(PLAN)]
    cells_of = [Counter() for _ in PLAN]
    instances = [set() for _ in PLAN]
    whole, glue = Counter(), Counter()
    for name, cell in data["modules"][args.top]["cells"].items():
        name, kind = plain(name), cell["type"]
        whole[kind] += 1
        for pattern, index in patterns:
            match = pattern.match(name)
            if match:
                cells_of[index][kind] += 1
                instances[index].add(match.group(1))
                break
        else:
            glue[kind] += 1

    rows, missing = [], []
    for (prefix, label, count, lut_plan, ebr_plan, dsp_plan), cells, found in zip(PLAN, cells_of, instances):
        if len(found) != count:
            missing.append(f"{label}: {len(found)} of {count} instances found")
        luts, ebr, dsp = figures(cells)
        rows.append((label, len(found), lut_plan, luts, ebr_plan, ebr, dsp_plan, dsp))
    luts, ebr, dsp = figures(glue)
    rows.append(("Top level, clocks and registers", 1, 0, luts, 0, ebr, 0, dsp))
    luts, ebr, dsp = figures(whole)
    rows.append(("Total", "", sum(p[3] for p in PLAN), luts, sum(p[4] for p in PLAN), ebr,
                 sum(p[5] for p in PLAN), dsp))

    header = ("Unit", "Count", "LUT plan", "LUT", "EBR plan", "EBR", "MULT plan", "MULT")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        print("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)))
    print("LUT counts LUT4 once, CCU2C twice and TRELLIS_DPR16X4 six times.")
    print(f"cells: LUT4 {whole.get('LUT4', 0)}, CCU2C {whole.get('CCU2C', 0)}, "
          f"TRELLIS_DPR16X4 {whole.get('TRELLIS_DPR16X4', 0)}, TRELLIS_FF {whole.get('TRELLIS_FF', 0)}, "
          f"DP16KD {whole.get('DP16KD', 0)}, PDPW16KD {whole.get('PDPW16KD', 0)}, "
          f"MULT18X18D {whole.get('MULT18X18D', 0)}, EHXPLLL {whole.get('EHXPLLL', 0)}")
    for line in missing:
        print(f"unit_report: FAIL, {line}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
