# pre-route: a placed netlist loaded with --no-pack --no-place has lost the
# LPF's FREQUENCY constraints, which nextpnr attaches while packing, so they
# are read again from the LPF and put on each clock net and on its promoted
# copy. A FREQUENCY line that matches no net stops the run.
import os
import re

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;', re.IGNORECASE)

names = set()
walk = iter(ctx.nets)
while True:
    try:
        names.add(next(walk).first)
    except StopIteration:
        break

targets = {}
with open(os.environ["LPF"]) as handle:
    for line in handle:
        if match := FREQUENCY.match(line):
            targets[match.group(1)] = float(match.group(2))
if not targets:
    raise RuntimeError("clocks: no FREQUENCY line in the LPF")

# a port's net keeps the port name, or takes the input buffer's name
for name, mhz in sorted(targets.items()):
    found = [net for net in (name, "$glbnet$" + name, name + "$TRELLIS_IO_IN") if net in names]
    if not found:
        raise RuntimeError(f"clocks: no net for the constraint on {name}")
    for net in found:
        ctx.addClock(net, mhz)
        print(f"clocks: {net} at {mhz:.2f} MHz")
