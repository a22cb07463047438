#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# unit module, name, count, LUTs, EBR, multipliers, all instances together
PLAN = [
    ("rdoq_engine", "RDOQ engine", 2, 30000, 8, 96),
    ("rdoq_tile_buffer", "Coefficient tile buffer", 2, 3000, 34, 0),
    ("rdoq_level_buffer", "Level buffer and packer", 2, 2400, 34, 0),
    ("rdoq_bridge", "Speed bridge", 2, 2400, 32, 0),
    ("rdoq_rx_link", "LVDS receive link", 1, 2500, 4, 0),
    ("rdoq_tx_link", "LVDS transmit link", 1, 2000, 4, 0),
    ("rdoq_trace", "Trace and SDRAM controller", 1, 3500, 8, 0),
    ("rdoq_host", "Host bridge and register bus", 1, 2500, 4, 0),
]

# slice positions taken by each cell, as nextpnr packs them
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
EBR_CELLS = ("DP16KD", "PDPW16KD")
DSP_CELLS = ("MULT18X18D",)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Per-unit utilization of the full image against the plan.")
    parser.add_argument("--stat", required=True, help="yosys stat -json output taken before flattening")
    parser.add_argument("--top", default="rdoq_top")
    args = parser.parse_args()

    data = json.loads(Path(args.stat).read_text())
    modules = {plain(name): Counter(info.get("num_cells_by_type", {})) for name, info in data["modules"].items()}
    if args.top not in modules:
        print(f"unit_report: FAIL, {args.top} missing from {args.stat}")
        return 1
    totals = {}

    def total(name):
        if name not in totals:
            result = Counter()
            for cell, count in modules[name].items():
                cell = plain(cell)
                if cell in modules:
                    result.update({k: v * count for k, v in total(cell).items()})
                else:
                    result[cell] += count
            totals[name] = result
        return totals[name]

    def figures(cells):
        luts = sum(cells.get(cell, 0) * weight for cell, weight in LUT_WEIGHT.items())
        return luts, sum(cells.get(c, 0) for c in EBR_CELLS), sum(cells.get(c, 0) for c in DSP_CELLS)

    # unit instances sit directly below the top, or one generate level down
    instance = re.compile(r"^(?P<module>[A-Za-z_]\w*)\$" + re.escape(args.top) +
                          r"\.(?P<path>(g_\w+\[\d+\]\.)?\w+)$")
    found = {module: [] for module, *_ in PLAN}
    for name in modules:
        match = instance.match(name)
        if match and match.group("module") in found:
            found[match.group("module")].append(name)

    whole = total(args.top)
    rows, units = [], Counter()
    missing = []
    for module, label, count, lut_plan, ebr_plan, dsp_plan in PLAN:
        cells = Counter()
        for name in found[module]:
            cells.update(total(name))
        if len(found[module]) != count:
            missing.append(f"{label}: {len(found[module])} of {count} instances kept as hierarchy")
        luts, ebr, dsp = figures(cells)
        units.update(cells)
        rows.append((label, len(found[module]), lut_plan, luts, ebr_plan, ebr, dsp_plan, dsp))
    glue = whole - units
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
        print(f"note: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
