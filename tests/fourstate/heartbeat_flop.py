#!/usr/bin/env python3
"""Print the instance name of the flop that drives led[0] in a JSON netlist."""
import json
import re
import sys

design = json.load(open(sys.argv[1]))
top = design["modules"]["rdoq_top"]
led0 = top["ports"]["led"]["bits"][0]
names = [name for name, cell in top["cells"].items()
         if cell["type"] == "TRELLIS_FF" and cell["connections"].get("Q") == [led0]]
if len(names) != 1 or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", names[0]):
    sys.exit(f"ERROR: expected one plainly named flop on led[0], found {names}")
print(names[0])
