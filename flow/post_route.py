# Clock route delays and cell locations of the routed design (--post-route)
import json
import os

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK", "SCLK", "CLK0")

# Record the clock route delay into every clocked cell, for the hold summary
clocked = {}
locations = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        owner = name

        # Name a packer-made cell, such as a carry, after a net it drives or reads
        if name.startswith("$"):
            for port, info in cell.ports:
                if info.net is not None and not info.net.name.startswith("$"):
                    owner = info.net.name
                    break
        locations[name] = [location.x, location.y, cell.type, owner]
    clocks = {}
    for port, info in cell.ports:
        if port in CLOCK_PORTS and info.net is not None:
            for user in info.net.users:
                if user.cell is not None and user.cell.name == name and user.port == port:
                    clocks[port] = [info.net.name, ctx.getDelayNS(ctx.getNetinfoRouteDelay(info.net, user))]
    if clocks:
        clocked[name] = {"type": cell.type, "clocks": clocks}

# Write both next to the report
run_dir = os.environ["RUN_DIR"]
with open(os.path.join(run_dir, "clock_delays.json"), "w") as handle:
    json.dump(clocked, handle)
with open(os.path.join(run_dir, "placement.json"), "w") as handle:
    json.dump(locations, handle)
print("post_route: %d clocked cells and %d placed cells written to %s" % (len(clocked), len(locations), run_dir))
