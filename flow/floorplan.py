# Floorplan regions for nextpnr-ecp5 (--pre-place)
import re
import sys

# Device grid of the LFE5U-85F: logic columns 2 to 124, rows 2 to 93
LEFT = (2, 21)
RIGHT = (100, 124)
TOP = (2, 23)
TX_SPLIT = 46


def fail(message):
    print("floorplan: ERROR " + message)
    sys.stdout.flush()
    raise SystemExit(1)


def net_name(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net.name if info.net is not None else None
    return None


def driver_cell(cell, port):
    for name, info in cell.ports:
        if name == port and info.net is not None and info.net.driver.cell is not None:
            return info.net.driver.cell
    return None


def clocked_by(cell, clock):
    for name, info in cell.ports:
        if name in ("CLK", "CLKA", "CLKB", "WCK") and info.net is not None and clock in info.net.name:
            return True
    return False


# The API's iterators work only in plain loops
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
regions = {}
members = {}
placed = set()


def region(name, x0, y0, x1, y1):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    regions[name] = (x0, y0, x1, y1)
    members[name] = set()


def assign(region_name, cell_name):
    if cell_name not in placed:
        placed.add(cell_name)
        members[region_name].add(cell_name)


# Pin row of an instance, from the BEL that the LPF gives each I/O logic cell whose data nets belong to it
def pin_row(prefix):
    rows = []
    for name, cell in cells.items():
        if cell.type != "IOLOGIC":
            continue
        bel = ""
        for key, value in cell.attrs:
            if key == "BEL":
                bel = str(value)
        for port, info in cell.ports:
            if port[:6] in ("RXDATA", "TXDATA") and info.net is not None and info.net.name.startswith(prefix):
                rows.append(int(bel.split("/")[1][1:]))
                break
    if not rows:
        fail("no I/O logic cell carries the data of %s, so its pin row is unknown" % prefix)
    return sum(rows) // len(rows)


# Receivers, each in a band of the left edge around its own lanes. Block RAM sits only in rows 22, 46, 70 and
# 82, which some bands lack, so the receivers' block RAMs are left to the placer.
receivers = set()
for cell_name in cells:
    match = re.match(r"(receiver\[\d+\]\.rx)\.", cell_name)
    if match:
        receivers.add(match.group(1))
receivers = sorted(receivers)
if len(receivers) != 4:
    fail("expected 4 receiver instances, found %d" % len(receivers))
rows = {}
for prefix in receivers:
    rows[prefix] = pin_row(prefix + ".")
ordered = sorted(receivers, key=lambda prefix: rows[prefix])
bounds = [2] + [(rows[a] + rows[b]) // 2 for a, b in zip(ordered, ordered[1:])] + [93]
for index, prefix in enumerate(ordered):
    name = prefix.split(".")[0]
    top = bounds[index] if index == 0 else bounds[index] + 1
    region(name, LEFT[0], top, LEFT[1], bounds[index + 1])
    for cell_name, cell in cells.items():
        if cell_name.startswith(prefix + ".") and cell.type != "DP16KD":
            assign(name, cell_name)

# Transmitters with their framers and reorders, by the bank of each link
link_rows = {}
for link in (0, 1):
    link_rows[link] = pin_row("transmitter[%d].tx." % link)
upper = 0 if link_rows[0] < link_rows[1] else 1
region("transmitter[%d]" % upper, RIGHT[0], 2, RIGHT[1], TX_SPLIT)
region("transmitter[%d]" % (1 - upper), RIGHT[0], TX_SPLIT + 1, RIGHT[1], 93)
region("tx_shared", RIGHT[0], 2, RIGHT[1], 93)

for link in (0, 1):
    for cell_name in cells:
        if cell_name.startswith("transmitter[%d].tx." % link) or cell_name.startswith("encoder.g_link[%d]." % link):
            assign("transmitter[%d]" % link, cell_name)

# Read side of every slot's crossing into tx, next to the reorder of its link (link l takes slots l, l + 2, ...)
READ_SIDE = re.compile(r"engine\[(\d+)\]\.slot_engine\.(?:(?:cluster_fifo|summary_fifo)\."
                       r"(?:rd_(?!gray_at_wr)|fetch|ram_|advance|pop|sync_wr_ptr|wr_gray_at_rd|wr_bin_at_rd|storage)"
                       r"|pair_|second_half|last_word|clu_|sum_)")
for cell_name, cell in cells.items():
    match = READ_SIDE.match(cell_name)
    slot = None
    if match:
        slot = int(match.group(1))
    else:
        match = re.match(r"engine\[(\d+)\]\.", cell_name)
        if match and cell.type in ("TRELLIS_FF", "DP16KD") and clocked_by(cell, "tx_clk"):
            slot = int(match.group(1))
    if slot is not None:
        assign("transmitter[%d]" % (slot % 2), cell_name)
for slot in range(8):
    for cell_name in cells:
        if cell_name.startswith("tx_reset_copy[%d]." % slot):
            assign("transmitter[%d]" % (slot % 2), cell_name)

for cell_name in cells:
    if cell_name.startswith(("encoder.", "tx_reset_copy[8].", "output_registers.")):
        assign("tx_shared", cell_name)


# A unit on the top banks exists when its pins are driven by logic, directly or through an output register, rather
# than tied off
def driven(port):
    cell = cells.get(port + "$tr_io")
    if cell is None:
        fail("no I/O cell for port %s" % port)
    for port in ("I", "IOLDO"):
        net = net_name(cell, port)
        if net is not None and net not in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
            return True
    return False


region("sdram", 10, TOP[0], 70, TOP[1])
region("eth", 60, TOP[0], 99, 33)
expected = dict.fromkeys(members, True)
expected["sdram"] = driven("sdram_cs_n")
expected["eth"] = driven("eth_tx_ctl")
# Match the spy unit and the Ethernet MAC and register bus by their instance names in readout_top
SDRAM_INSTANCES = ("spy", "spy_unit")
ETH_INSTANCES = ("mac", "bus", "eth", "ethernet")
for cell_name in cells:
    if "." not in cell_name:
        continue
    head = cell_name.split(".", 1)[0]
    if head in SDRAM_INSTANCES:
        assign("sdram", cell_name)
    elif head in ETH_INSTANCES:
        assign("eth", cell_name)

# Keep each flip-flop with the LUT that feeds it and every carry chain whole, because nextpnr places them as one
# cluster and a cluster cannot straddle a region edge
def partners(cell):
    found = []
    if cell.type == "TRELLIS_FF":
        source = driver_cell(cell, "DI")
        if source is not None and source.type == "TRELLIS_COMB":
            found.append(source.name)
    if cell.type == "TRELLIS_COMB":
        for port in ("FCI",):
            source = driver_cell(cell, port)
            if source is not None and source.type == "TRELLIS_COMB":
                found.append(source.name)
        for name, info in cell.ports:
            if info.net is None or name not in ("F", "FCO", "OFX"):
                continue
            for user in info.net.users:
                if user.cell is not None and user.cell.type in ("TRELLIS_FF", "TRELLIS_COMB") and \
                        user.port in ("DI", "FCI"):
                    found.append(user.cell.name)
    return found


for name in list(members):
    pending = list(members[name])
    while pending:
        for partner in partners(cells[pending.pop()]):
            if partner not in placed:
                assign(name, partner)
                pending.append(partner)

# Constrain, report and refuse an empty region whose unit exists
for name, names in members.items():
    for cell_name in sorted(names):
        ctx.constrainCellToRegion(cell_name, name)
    x0, y0, x1, y1 = regions[name]
    print("floorplan: region %-9s X%3d-%3d Y%2d-%2d %6d cells%s" % (
        name, x0, x1, y0, y1, len(names), "" if expected[name] else ", unit not in this image"))
    if not names and expected[name]:
        fail("region %s matched no cell although its unit exists" % name)
    if names and not expected[name]:
        fail("region %s matched %d cells although its pins are tied off" % (name, len(names)))
sys.stdout.flush()
