# post-route: the crossing and pad route checks, each writing its own report;
# nextpnr takes one post-route script
for script in ("flow/full/crossing_routes.py", "flow/full/pad_routes.py"):
    with open(script) as handle:
        exec(compile(handle.read(), script, "exec"))
