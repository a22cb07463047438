# regions as (name, cell name prefixes, x0, y0, x1, y1) on the LFE5U-85F tile grid,
# where x runs from the left edge (0) to the right edge (126) and y from the top (0) to the bottom (95)
REGIONS = [
    ("receive", ["rx_link."], 2, 2, 22, 93),
    ("transmit", ["tx_link."], 104, 2, 124, 93),
    ("trace", ["trace."], 23, 2, 103, 11),
    ("lane0", ["g_lane[0].engine.", "g_lane[0].tile_buffer.", "g_lane[0].level_buffer."], 23, 12, 103, 51),
    ("lane1", ["g_lane[1].engine.", "g_lane[1].tile_buffer.", "g_lane[1].level_buffer."], 23, 52, 103, 85),
    ("host", ["host."], 23, 86, 103, 93),
]


def bel_counts(x0, y0, x1, y1):
    counts = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            kind = ctx.getBelType(bel)
            counts[kind] = counts.get(kind, 0) + 1
    return counts


names = [name for name, _ in ctx.cells]
for region, prefixes, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    members = [name for name in names if any(name.startswith(prefix) for prefix in prefixes)]
    for name in members:
        ctx.constrainCellToRegion(name, region)
    counts = bel_counts(x0, y0, x1, y1)
    print(f"floorplan: {region} x {x0}-{x1} y {y0}-{y1}, {len(members)} cells, "
          f"{counts.get('TRELLIS_SLICE', 0)} slices, {counts.get('DP16KD', 0)} EBR, "
          f"{counts.get('MULT18X18D', 0)} MULT18X18D")
