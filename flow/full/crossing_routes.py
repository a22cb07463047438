# post-route: routed delay of every clock crossing that make crossings listed,
# against the bounds of the speed bridge document (route bounds of gray
# buses). Each bit of a synchronized or handshake crossing must arrive
# within one destination period, and the bits of one gray pointer at its first
# synchronizer stage within one source period of each other. The delay is the
# routed net delay from the source's output to the first destination pin,
# without clock to output.
import os
import re
import sys

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_maps import as_dict  # noqa: E402

PERIOD = {"core": 1000.0 / 54, "rx": 1000.0 / 120, "tx": 1000.0 / 120, "usb": 10.0, "sdram": 8.0}
BOUNDED = ("synchronizer", "handshake")
PACKED_PINS = {"DI": ["DI", "M"]}

# CROSSING_PERIODS (domain:ns, comma separated) replaces single periods, for
# the test designs and their planted bounds
for entry in filter(None, os.environ.get("CROSSING_PERIODS", "").split(",")):
    domain, period = entry.split(":")
    PERIOD[domain] = float(period)

listing = os.environ["CROSSINGS"]
report = os.environ["CROSSING_REPORT"]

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

# The first stage register of a synchronizer with more than one bit is a bus,
# whose flops are named after it. Every bus is a gray pointer or the two-bit
# request and acknowledge of a flush handshake, whose order the skew bound
# keeps as well.
groups = {}
buses = {}
for source_domain, sink_domain, kind, source, sink, delay in rows:
    groups.setdefault((source_domain, sink_domain, kind), []).append(delay)
    if kind == "synchronizer":
        register = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", sink)
        buses.setdefault((source_domain, sink_domain, register), []).append(delay)
buses = {key: delays for key, delays in buses.items() if len(delays) > 1}

failed = len(missing)
bus_lines = []
for (source_domain, sink_domain, register), delays in sorted(buses.items()):
    skew = max(delays) - min(delays)
    bound = PERIOD.get(source_domain)
    ok = bound is not None and skew < bound
    failed += not ok
    bound_text = f"{bound:7.2f}" if bound is not None else f"{'-':>7}"
    bus_lines.append(f"{source_domain:6} {sink_domain:6} {register:72} {len(delays):4d} {skew:7.2f} {bound_text}  "
                         f"{'met' if ok else 'FAILED'}")

with open(report, "w") as out:
    out.write(f"{'from':6} {'to':6} {'kind':14} {'arcs':>5} {'max ns':>7} {'bound':>7}  result\n")
    for (source_domain, sink_domain, kind), delays in sorted(groups.items()):
        measured = [delay for delay in delays if delay is not None]
        worst = f"{max(measured):7.2f}" if measured else f"{'-':>7}"
        line = f"{source_domain:6} {sink_domain:6} {kind:14} {len(delays):5d} {worst}"
        if kind in BOUNDED:
            # a domain without a period cannot be bounded, so it fails
            bound = PERIOD.get(sink_domain)
            ok = bound is not None and source_domain in PERIOD and max(measured) <= bound
            failed += not ok
            bound_text = f"{bound:7.2f}" if bound is not None else f"{'-':>7}"
            line += f" {bound_text}  {'met' if ok else 'FAILED'}"
        else:
            line += f" {'-':>7}  not bounded"
        out.write(line + "\n")

    # arrival skew of each bus at its first synchronizer stage
    out.write(f"\n{'from':6} {'to':6} {'synchronized bus':72} {'bits':>4} {'skew ns':>7} {'bound':>7}  result\n")
    for line in bus_lines:
        out.write(line + "\n")
    out.write(f"synchronized buses: {len(buses)}, worst skew "
              f"{max((max(d) - min(d) for d in buses.values()), default=0.0):.2f} ns\n")

    for entry in missing:
        out.write(f"missing: {entry}\n")
    out.write(f"crossing routes: {len(rows)} arcs, {failed} failed\n")
