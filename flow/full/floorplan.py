# regions as (name, cell name prefixes, x0, y0, x1, y1) on the LFE5U-85F tile grid,
# where x runs from the left edge (0) to the right edge (126) and y from the top (0) to the bottom (95).
# The multipliers sit in rows 10, 34 and 58 and the block RAMs in rows 22, 46, 70 and 82, 52 to a row,
# so each lane spans nearly the whole width to reach one full multiplier row and overlaps the link edges.
REGIONS = [
    ("receive", ["rx_link."], 2, 2, 22, 93),
    ("transmit", ["tx_link."], 104, 2, 124, 93),
    ("trace", ["trace."], 23, 2, 103, 25),
    ("lane0", ["g_lane[0].engine.", "g_lane[0].tile_buffer.", "g_lane[0].level_buffer."], 4, 14, 120, 47),
    ("lane1", ["g_lane[1].engine.", "g_lane[1].tile_buffer.", "g_lane[1].level_buffer."], 4, 48, 120, 75),
    ("host", ["host."], 23, 76, 103, 93),
]


def bel_counts(x0, y0, x1, y1):
    counts = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            kind = ctx.getBelType(bel)
            counts[kind] = counts.get(kind, 0) + 1
    return counts


# the cell map iterator of this nextpnr build has no __iter__, so it is walked by hand
names = []
cells = iter(ctx.cells)
while True:
    try:
        names.append(next(cells).first)
    except StopIteration:
        break
for region, prefixes, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    members = [name for name in names if any(name.startswith(prefix) for prefix in prefixes)]
    for name in members:
        ctx.constrainCellToRegion(name, region)
    counts = bel_counts(x0, y0, x1, y1)
    print(f"floorplan: {region} x {x0}-{x1} y {y0}-{y1}, {len(members)} cells, "
          f"{counts.get('TRELLIS_COMB', 0)} LUTs, {counts.get('DP16KD', 0)} EBR, "
          f"{counts.get('MULT18X18D', 0)} MULT18X18D")
