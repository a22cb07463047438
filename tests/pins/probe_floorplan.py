# The full image keeps the fabric registers of usb_data[9] in the usb_ad3 box of
# its floorplan. The probe puts those of pad[0] in the same box, read from the
# floorplan script so that the two cannot differ.
import os
import sys

# the floorplan's region list is read by the placement picture's reader, with no bytecode cache in the tree
sys.dont_write_bytecode = True
here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
from placement_png import read_regions  # noqa: E402

box = [region for region in read_regions(os.path.join(here, "..", "..", "flow", "full", "floorplan.py"))
       if region[0] == "usb_ad3"]
if len(box) != 1:
    raise SystemExit("probe floorplan: no usb_ad3 region in the floorplan script")
_, _, x0, y0, x1, y1 = box[0]
ctx.createRectangularRegion("usb_ad3", x0, y0, x1, y1)

placed = 0
walk = iter(ctx.cells)
while True:
    try:
        entry = next(walk)
    except StopIteration:
        break
    if entry.first.startswith("pads.pad[0].fabric."):
        ctx.constrainCellToRegion(entry.first, "usb_ad3")
        placed += 1
# the io_cell case has none
print(f"probe floorplan: {placed} cells in usb_ad3 ({x0}, {y0}) to ({x1}, {y1})")
