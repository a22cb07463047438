import json
import os
import re

# regions as (name, cell name prefixes, x0, y0, x1, y1) on the LFE5U-85F tile grid, where x runs from the
# left edge (0) to the right edge (126) and y from the top (0) to the bottom (95). Logic fills x 2-124 and
# y 2-93, the multipliers sit in rows 10, 34 and 58 and the block RAMs in rows 22, 46, 70 and 82, 52 to a row.
# An engine needs 48 multipliers, almost a whole row, so each lane spans the full width and the lanes split
# the device at row 46: lane 0 holds multiplier rows 10 and 34 and block RAM rows 22 and 46, lane 1 holds
# multiplier row 58 and block RAM rows 70 and 82. The link, trace and host regions overlap the lanes.
REGIONS = [
    ("receive", ["rx_link."] + [f"g_lane[{lane}].bridge.u_inbound.g_bank[{bank}].u_bank.{name}" for lane in (0, 1)
                                for bank in (0, 1) for name in ("u_rptr_sync.", "rptr_gray_wside", "g_write_level_pipe.")],
     2, 2, 22, 93),
    ("transmit", ["tx_link."], 104, 2, 124, 93),
    ("trace", ["trace."], 23, 2, 103, 25),
    ("lane0", ["g_lane[0].engine.", "g_lane[0].tile_buffer.", "g_lane[0].level_buffer."], 2, 2, 124, 46),
    ("lane1", ["g_lane[1].engine.", "g_lane[1].tile_buffer.", "g_lane[1].level_buffer."], 2, 47, 124, 93),
    ("host", ["host."], 23, 76, 103, 93),
    ("usb_ctrl", ["host.usb.control."], 2, 2, 30, 20),
    ("usb_near", ["host.usb.near."], 2, 2, 52, 20),
    ("usb_left", ["host.usb.left."], 2, 76, 30, 93),
    ("usb_right", ["host.usb.right."], 96, 76, 124, 93),
    ("usb_ad3", ["host.usb.left.pad[9].fabric."], 14, 86, 22, 93),
]

# The USB pad group boxes are 18 rows deep although their cells fit in a few rows. With boxes of 7 or 8 rows
# against the pins, seed 1 was still in nextpnr 0.11.1's strict legalisation after 80 minutes, and with these
# boxes it legalised in under five.
# usb_data[9] on AD3 (x 18, y 95) has fabric registers, which its budget needs within a few tiles of the pin.
# With boxes of two or three rows against the pins, for those registers and for the SDRAM data enables, two
# seeds were still in the strict legalisation after 20 minutes. The SDRAM enable flops stay in the trace box,
# because their cycle-early enable leaves the route to the far pins a whole cycle. With a box of their own
# beside the controller and the inbound FIFO cells below in the receive box, five of eight seeds were stopped
# in the strict legalisation after 23 to 37 minutes.
# The receive box is the left edge. With it cut to y 34-93 around the lane pins and a box for each inbound
# FIFO, six seeds were still in the strict legalisation after 16 minutes and were stopped; without those boxes
# every seed passed it within 20 minutes of the start. The inbound FIFOs' read pointer
# synchronizers and their write-side level registers go to the receive box, because the placer, with the
# crossing untimed, pulled them towards the read side, 60 rows and more from the logic that reads them.
# The USB hops join the three corners of the FIFO pins and are left to the placer, which spreads each chain
# along its route. A cell goes to the region, or to this list, whose prefix of its name is the longest.
UNPLACED = ["host.usb.hop_"]

KINDS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]

# the cell map iterator of this nextpnr build has no __iter__, so it is walked by hand
cells = {}
walk = iter(ctx.cells)
while True:
    try:
        entry = next(walk)
    except StopIteration:
        break
    cells[entry.first] = entry.second

# bel counts per region
capacity = {region[0]: dict.fromkeys(KINDS, 0) for region in REGIONS}
device = dict.fromkeys(KINDS, 0)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in device:
        continue
    device[kind] += 1
    location = ctx.getBelLocation(bel)
    for region, _, x0, y0, x1, y1 in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[region][kind] += 1

# regions and their cells
demand = {region[0]: dict.fromkeys(KINDS, 0) for region in REGIONS}
used = dict.fromkeys(KINDS, 0)
for name, cell in cells.items():
    kind = str(cell.type)
    if kind in used:
        used[kind] += 1
owners = [(prefix, region[0]) for region in REGIONS for prefix in region[1]] + [(prefix, None) for prefix in UNPLACED]


def region_of(name):
    matches = [(len(prefix), region) for prefix, region in owners if name.startswith(prefix)]
    return max(matches, key=lambda match: match[0])[1] if matches else None


# The image is mapped flat, and Yosys names a mapped cell after the net that
# it drives, or after the port of a neighbouring cell when that net has no
# name of its own. Only a cell that carries its own net's name (at most one
# cell type and port appended) goes to that net's region. A LUT or carry cell
# that feeds a cell held in a region that does not meet its own is logic
# shared between units (both tile buffers' ECC injection masks share their
# write-mask LUTs), and is left to the placer, so that no cell is bound to two
# regions that do not meet.
ALIAS = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4)_[A-Z]+[0-9]*")
AREA = {region[0]: region[2:] for region in REGIONS}


# The USB pad groups hold only their own small FIFOs and pad registers, so
# every cell under their prefixes is bound, whatever net it is named after.
PAD_GROUPS = {"usb_ctrl", "usb_near", "usb_left", "usb_right", "usb_ad3"}


def named_region(name):
    region = region_of(name)
    if region in PAD_GROUPS:
        return region
    return region if len(ALIAS.findall(name)) <= 1 else None


def meet(first, second):
    if first is None or second is None:
        return True
    ax0, ay0, ax1, ay1 = AREA[first]
    bx0, by0, bx1, by1 = AREA[second]
    return ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1


netlist = json.load(open(os.environ["NETLIST"]))["modules"]["rdoq_top"]["cells"]
mapped = {name: named_region(name) for name in netlist}
drivers = {}
for name, cell in netlist.items():
    for port, direction in cell["port_directions"].items():
        if direction == "output" and cell["type"] in ("LUT4", "CCU2C"):
            for bit in cell["connections"][port]:
                drivers.setdefault(bit, []).append(name)
shared = set()
for name, cell in netlist.items():
    for port, direction in cell["port_directions"].items():
        if direction != "input":
            continue
        for bit in cell["connections"][port]:
            for driver in drivers.get(bit, []):
                if not meet(mapped[driver], mapped[name]):
                    shared.add(driver)
for name in shared:
    mapped[name] = None

# a packed cell keeps the name of the synthesized cell that it came from,
# with a suffix where the packer split it
owner = {}
for name in cells:
    base = name if name in mapped else name.split("$")[0]
    owner[name] = mapped[base] if base in mapped else named_region(name)
print(f"floorplan: {sum(1 for name in netlist if len(ALIAS.findall(name)) > 1)} synthesized cells named after "
      f"a neighbour and {len(shared)} shared between regions left to the placer")
for prefix in UNPLACED:
    if not any(name.startswith(prefix) for name in cells):
        raise RuntimeError(f"floorplan: no cell matches {prefix}")
for region, prefixes, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    # edge clock cells of the links are already on their sites from packing
    members = [name for name in cells if owner.get(name) == region and "BEL" not in cells[name].attrs]
    if not members:
        raise RuntimeError(f"floorplan: no cell matches region {region}")
    for name in members:
        ctx.constrainCellToRegion(name, region)
        kind = str(cells[name].type)
        if kind in demand[region]:
            demand[region][kind] += 1

# regions that cannot hold their cells stop the run here, not after an hour of placement
failed = []
print(f"floorplan: {'region':9} {'x':>7} {'y':>6}  " + "  ".join(f"{kind:>20}" for kind in KINDS))
for region, _, x0, y0, x1, y1 in REGIONS:
    figures = "  ".join(f"{demand[region][kind]:>9} / {capacity[region][kind]:>8}" for kind in KINDS)
    print(f"floorplan: {region:9} {x0:>3}-{x1:<3} {y0:>2}-{y1:<2}  {figures}")
    for kind in KINDS:
        if demand[region][kind] > capacity[region][kind]:
            failed.append(f"{region} needs {demand[region][kind]} {kind} and holds {capacity[region][kind]}")
figures = "  ".join(f"{used[kind]:>9} / {device[kind]:>8}" for kind in KINDS)
print(f"floorplan: {'device':9} {'':>7} {'':>6}  {figures}")
for kind in KINDS:
    if used[kind] > device[kind]:
        failed.append(f"the image needs {used[kind]} {kind} and the device holds {device[kind]}")
if failed:
    raise RuntimeError("floorplan: " + "; ".join(failed))
