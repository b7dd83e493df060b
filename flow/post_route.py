# Clock route delays and cell locations of the routed design (--post-route)
import json
import os

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK", "SCLK", "CLK0")

# Record every cell's location, naming a packer-made cell, such as a carry, after a net it drives or reads
clocked = {}
locations = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    owner = name
    if name.startswith("$"):
        for port, info in cell.ports:
            if info.net is not None and not info.net.name.startswith("$"):
                owner = info.net.name
                break
    locations[name] = [location.x, location.y, cell.type, owner]

# Record the clock route delay into every clocked cell, for the hold summary, walking each net's users once
for net_name, net in ctx.nets:
    for user in net.users:
        if user.cell is None or user.port not in CLOCK_PORTS:
            continue
        entry = clocked.setdefault(user.cell.name, {"type": user.cell.type, "clocks": {}})
        entry["clocks"][user.port] = [net_name, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))]

# Write both next to the report
run_dir = os.environ["RUN_DIR"]
with open(os.path.join(run_dir, "clock_delays.json"), "w") as handle:
    json.dump(clocked, handle)
with open(os.path.join(run_dir, "placement.json"), "w") as handle:
    json.dump(locations, handle)
print("post_route: %d clocked cells and %d placed cells written to %s" % (len(clocked), len(locations), run_dir))
