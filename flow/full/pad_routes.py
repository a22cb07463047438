# post-route: routed delay between a pad and the fabric flops that the I/O
# budget holds beside it, against the budget's route limits in ns (input
# route, output route). A pad without a flop on both sides fails.
import os
import sys

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_maps import as_dict  # noqa: E402

LIMITS = {"usb_data[9]": (1.3, 2.5)}

# PAD_LIMITS (name:input:output, comma separated) replaces the table, for the
# pin probe's own pad and its planted limits
if os.environ.get("PAD_LIMITS"):
    LIMITS = {}
    for entry in os.environ["PAD_LIMITS"].split(","):
        name, in_limit, out_limit = entry.rsplit(":", 2)
        LIMITS[name] = (float(in_limit), float(out_limit))

# enable path limits in ns: SDRAM turn-on 14.6, as the enable rises a cycle
# before WRITE, and USB turn-off 11.5, each less a t_out of 5.0 (I/O budget,
# pad registers)
ENABLE_LIMITS = {"sdram_dq": 9.6, "usb_data": 6.5, "usb_be": 6.5}
if os.environ.get("ENABLE_LIMITS"):
    ENABLE_LIMITS = {}
    for entry in os.environ["ENABLE_LIMITS"].split(","):
        bus, limit = entry.rsplit(":", 1)
        ENABLE_LIMITS[bus] = float(limit)
CLOCK_TO_OUT = 0.46

report = os.environ["PAD_REPORT"]


def route_ns(net, cell, port):
    for user in net.users:
        if user.cell.name == cell and user.port == port:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return None


pads = {}
for name, cell in as_dict(ctx.cells).items():
    if cell.type == "TRELLIS_IO":
        ports = as_dict(cell.ports)
        if "B" in ports and ports["B"].net is not None and ports["B"].net.name in LIMITS:
            pads[ports["B"].net.name] = (name, ports)

failed = 0
with open(report, "w") as out:
    out.write(f"{'pad':14} {'direction':9} {'flop':60} {'route ns':>8} {'limit':>6}  result\n")
    for pad, (in_limit, out_limit) in sorted(LIMITS.items()):
        if pad not in pads:
            out.write(f"{pad:14} no I/O cell found  FAILED\n")
            failed += 1
            continue
        io_name, ports = pads[pad]
        arcs = []

        # pad to input flops, through the I/O cell's O output
        net = ports["O"].net if "O" in ports else None
        for user in (net.users if net is not None else []):
            kind = "input" if user.cell.type == "TRELLIS_FF" else f"input {user.cell.type}"
            arcs.append((kind, user.cell.name, route_ns(net, user.cell.name, user.port), in_limit))

        # output flop to the pad, into the I/O cell's I input
        net = ports["I"].net if "I" in ports else None
        if net is not None and net.driver.cell is not None:
            driver = net.driver.cell
            kind = "output" if driver.type == "TRELLIS_FF" else f"output {driver.type}"
            arcs.append((kind, driver.name, route_ns(net, io_name, "I"), out_limit))

        for direction in ("input", "output"):
            if not any(kind == direction for kind, _, _, _ in arcs):
                out.write(f"{pad:14} {direction:9} no fabric flop  FAILED\n")
                failed += 1
        for kind, flop, delay, limit in arcs:
            ok = kind in ("input", "output") and delay is not None and delay < limit
            failed += not ok
            shown = f"{delay:8.2f}" if delay is not None else f"{'-':>8}"
            out.write(f"{pad:14} {kind:9} {flop:60} {shown} {limit:6.2f}  {'met' if ok else 'FAILED'}\n")

    # Output enables: the release flop and the route to the pin's T input, with
    # the clock-to-out delay that this nextpnr's path reports give, against the
    # I/O budget's turn-on and turn-off times less the whole t_out of the pin.
    # A T input that no flop drives directly fails.
    out.write(f"{'pin':14} {'release flop':69} {'path ns':>8} {'limit':>6}  result\n")
    for name, cell in sorted(as_dict(ctx.cells).items()):
        if cell.type != "TRELLIS_IO":
            continue
        ports = as_dict(cell.ports)
        if "T" not in ports or ports["T"].net is None or "B" not in ports or ports["B"].net is None:
            continue
        pin = ports["B"].net.name
        if not any(pin.startswith(f"{bus}[") for bus in ENABLE_LIMITS):
            continue
        limit = ENABLE_LIMITS[pin.split("[")[0]]
        enable = ports["T"].net
        driver = enable.driver.cell
        path, flop = None, "no release flop"
        last = route_ns(enable, name, "T")
        if driver is not None and driver.type == "TRELLIS_FF" and last is not None:
            flop = driver.name
            path = CLOCK_TO_OUT + last
        ok = path is not None and path <= limit
        failed += not ok
        shown = f"{path:8.2f}" if path is not None else f"{'-':>8}"
        out.write(f"{pin:14} {flop:69} {shown} {limit:6.2f}  {'met' if ok else 'FAILED'}\n")
    out.write(f"pad routes: {failed} failed\n")
