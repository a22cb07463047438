# post-route: routed delay of every clock crossing that make crossings listed,
# against the bounds of the bridge document's route bounds of gray pointers.
# Each bit of a synchronized or handshake crossing must arrive within one
# destination period, and the bits of one synchronized bus, the stages of one
# synchronizer, within one source period of each other. The delay is the
# routed net delay from the source's output to the first destination pin,
# without clock to output.
import os
import re

PERIOD = {"core": 1000.0 / 54, "rx": 1000.0 / 120, "tx": 1000.0 / 120, "usb": 10.0, "sdram": 8.0}
BOUNDED = ("synchronizer", "handshake")
PACKED_PINS = {"DI": ["DI", "M"]}

listing = os.environ["CROSSINGS"]
report = os.environ["CROSSING_REPORT"]


# the cell and port maps of this nextpnr build have no __iter__, so they are
# walked by hand
def as_dict(mapping):
    result = {}
    walk = iter(mapping)
    while True:
        try:
            entry = next(walk)
        except StopIteration:
            return result
        result[entry.first] = entry.second


cells = as_dict(ctx.cells)

rows = []
missing = []
with open(listing) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            missing.append(f"unparsed line: {line.strip()}")
            continue
        source_domain, sink_domain, kind, source, sink, pin = fields
        net = None
        if sink in cells:
            ports = as_dict(cells[sink].ports)
            # the packer moves a flop's data input to M where no LUT of its
            # slice drives it
            for name in PACKED_PINS.get(pin, [pin]):
                if name in ports and ports[name].net is not None:
                    net, pin = ports[name].net, name
                    break
        delay = None
        if net is not None:
            for user in net.users:
                if user.cell.name == sink and user.port == pin:
                    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        # Only synchronizer and handshake arcs are bounded, so only they must be
        # found. The packer merges I/O flops and gearing cells into I/O logic
        # cells, and a memory crossing names a read port, which drives its net.
        if delay is None and kind in BOUNDED:
            missing.append(f"{sink}.{pin} not found" if net is None else f"{sink}.{pin} is not a sink of {net.name}")
            continue
        rows.append((source_domain, sink_domain, kind, source, sink, delay))

groups = {}
for source_domain, sink_domain, kind, source, sink, delay in rows:
    groups.setdefault((source_domain, sink_domain, kind), []).append((sink, delay))

failed = len(missing)
with open(report, "w") as out:
    out.write(f"{'from':6} {'to':6} {'kind':14} {'arcs':>5} {'max ns':>7} {'bound':>7} {'skew ns':>8} {'bound':>7}  result\n")
    for (source_domain, sink_domain, kind), arcs in sorted(groups.items()):
        measured = [delay for _, delay in arcs if delay is not None]
        worst = f"{max(measured):7.2f}" if measured else f"{'-':>7}"
        line = f"{source_domain:6} {sink_domain:6} {kind:14} {len(arcs):5d} {worst}"
        if kind in BOUNDED and source_domain in PERIOD and sink_domain in PERIOD:
            bound = PERIOD[sink_domain]
            worst = max(measured)
            buses = {}
            for sink, delay in arcs:
                buses.setdefault(re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", sink), []).append(delay)
            skew = max(max(delays) - min(delays) for delays in buses.values())
            skew_bound = PERIOD[source_domain] if kind == "synchronizer" else None
            ok = worst <= bound and (skew_bound is None or skew < skew_bound)
            failed += not ok
            skew_text = f"{skew:8.2f} {skew_bound:7.2f}" if skew_bound else f"{skew:8.2f} {'-':>7}"
            line += f" {bound:7.2f} {skew_text}  {'met' if ok else 'FAILED'}"
        else:
            line += f" {'-':>7} {'-':>8} {'-':>7}  not bounded"
        out.write(line + "\n")
    for entry in missing:
        out.write(f"missing: {entry}\n")
    out.write(f"crossing routes: {len(rows)} arcs, {failed} failed\n")
