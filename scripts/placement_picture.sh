#!/usr/bin/env bash
# Placement picture coloured by unit
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: placement_picture.sh PLACEMENT.json PICTURE.png" >&2
  exit 2
fi
placement=$1
picture=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Draw one square per used tile in the colour of the unit that owns most of its cells
python3 - "$placement" "$work/picture.svg" <<'EOF'
import collections
import json
import re
import sys

UNITS = [
    ("receivers", r"receiver\[", "#1f77b4"),
    ("aligner and switch", r"aligner\.", "#ff7f0e"),
    ("engine slot 0", r"engine\[0\]\.", "#2ca02c"),
    ("engine slot 1", r"engine\[1\]\.", "#98df8a"),
    ("engine slot 2", r"engine\[2\]\.", "#17becf"),
    ("engine slot 3", r"engine\[3\]\.", "#9edae5"),
    ("engine slot 4", r"engine\[4\]\.", "#8c564b"),
    ("engine slot 5", r"engine\[5\]\.", "#c49c94"),
    ("engine slot 6", r"engine\[6\]\.", "#bcbd22"),
    ("engine slot 7", r"engine\[7\]\.", "#dbdb8d"),
    ("encoder", r"encoder\.", "#d62728"),
    ("transmitters", r"transmitter\[", "#e377c2"),
    ("spy and SDRAM", r"spy\.", "#9467bd"),
    ("Ethernet and registers", r"(mac\.|bus\.|eth|timing_registers\.|link_registers\.|output_registers\.)", "#7f7f7f"),
    ("other", r"", "#404040"),
]
SCALE = 8

with open(sys.argv[1]) as handle:
    cells = json.load(handle)

# Read a placed netlist written by nextpnr --write as well, naming a packer-made cell after one of its nets
if "modules" in cells:
    modules = cells["modules"]
    module = next((body for body in modules.values() if "top" in body.get("attributes", {})),
                  max(modules.values(), key=lambda body: len(body.get("cells", {}))))
    net_of = {}
    for net, entry in module["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int) and not net.startswith("$"):
                net_of.setdefault(bit, net)
    placed = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if not bel.startswith("X"):
            continue
        x, y = bel.split("/")[:2]
        owner = name
        if name.startswith("$"):
            for bits in cell["connections"].values():
                named = [net_of[bit] for bit in bits if bit in net_of]
                if named:
                    owner = named[0]
                    break
        placed[name] = [int(x[1:]), int(y[1:]), cell["type"], owner]
    cells = placed
if not cells:
    sys.exit("placement_picture: no placed cells in " + sys.argv[1])

tiles = collections.defaultdict(collections.Counter)
counts = collections.Counter()
for name, (x, y, kind, owner) in cells.items():
    for index, (unit, pattern, colour) in enumerate(UNITS):
        if re.match(pattern, owner):
            tiles[(x, y)][index] += 1
            counts[index] += 1
            break

width = 127 * SCALE + 260
height = 96 * SCALE
out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width, height),
       '<rect x="0" y="0" width="%d" height="%d" fill="#ffffff"/>' % (width, height),
       '<rect x="0" y="0" width="%d" height="%d" fill="#f2f2f2"/>' % (127 * SCALE, height)]
for (x, y), owners in sorted(tiles.items()):
    colour = UNITS[owners.most_common(1)[0][0]][2]
    out.append('<rect x="%d" y="%d" width="%d" height="%d" fill="%s"/>' % (x * SCALE, y * SCALE, SCALE, SCALE, colour))
for row, (unit, pattern, colour) in enumerate(UNITS):
    top = 20 + 24 * row
    out.append('<rect x="%d" y="%d" width="16" height="16" fill="%s"/>' % (127 * SCALE + 12, top, colour))
    out.append('<text x="%d" y="%d" font-family="DejaVu Sans" font-size="14">%s (%d)</text>' % (
        127 * SCALE + 36, top + 13, unit, counts[row]))
out.append("</svg>")
with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(out))
print("placement_picture: %d cells on %d tiles, %d not named after a unit" % (
    sum(counts.values()), len(tiles), counts[len(UNITS) - 1]))
EOF

convert "$work/picture.svg" +dither -colors 64 "$picture"
echo "placement_picture: wrote $picture ($(stat -c %s "$picture") bytes)"
