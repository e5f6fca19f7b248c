"""Supply bumps of duddon_ldu as feed points on the M9 mesh, for the [power] table of the sign-off file.

Usage: openroad -python bumps.py DATABASE OUTPUT.toml
The supply bumps stand on one 50 um array, VDD and VSS alternating in a checkerboard, so that no two bumps
are closer than the pitch. A bump is a 16 um pad, so it feeds every M9 strap of its net under it, at three
points along each.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan_common as fp  # noqa: E402

PITCH = 50.0
FIRST = 25.0
NETS = ("VDD", "VSS")
PAD = 16.0
POINTS = (-6.0, 0.0, 6.0)
LAYER = "M9"

database, output = sys.argv[1], sys.argv[2]
_, block = fp.load(database)
die = block.getDieArea()
width, height = fp.microns(block, die.xMax()), fp.microns(block, die.yMax())

# M9 straps of each supply: x of the centre line and the y extent
straps = {}
for net_name in NETS:
    net = block.findNet(net_name)
    if net is None:
        sys.exit("bumps: no net %s" % net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            if box.getDY() < box.getDX():
                continue
            straps.setdefault(net_name, []).append((fp.microns(block, (box.xMin() + box.xMax()) / 2),
                                                    fp.microns(block, box.yMin()), fp.microns(block, box.yMax())))
    if not straps.get(net_name):
        sys.exit("bumps: %s has no %s straps in %s" % (net_name, LAYER, database))

lines = ["# Supply bumps on one %.0f um array, VDD and VSS alternating, fed at three points on each %s strap under a %.0f um pad"
         % (PITCH, LAYER, PAD),
         "# Written by flow/duddon_ldu/bumps.py from %s" % os.path.basename(database),
         "[power]"]
rows = int((height - PAD / 2 - FIRST) // PITCH) + 1
columns = int((width - PAD / 2 - FIRST) // PITCH) + 1
for parity, net_name in enumerate(NETS):
    sources = []
    bumps = 0
    for row in range(rows):
        for column in range(columns):
            if (row + column) % 2 != parity:
                continue
            x, y = FIRST + column * PITCH, FIRST + row * PITCH
            under = [strap for strap in straps[net_name] if abs(strap[0] - x) <= PAD / 2]
            if not under:
                sys.exit("bumps: the %s bump at (%.1f, %.1f) has no strap under it" % (net_name, x, y))
            for strap_x, bottom, top in under:
                for offset in POINTS:
                    point_y = min(max(y + offset, bottom), top)
                    sources.append('["%s", %.3f, %.3f]' % (LAYER, strap_x, point_y))
            bumps += 1
    lines.append("# %s: %d bumps" % (net_name, bumps))
    lines.append("sources.%s = [" % net_name)
    lines.extend("  %s," % source for source in sources)
    lines.append("]")

text = "\n".join(lines) + "\n"
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
with open(output, "w") as out:
    out.write(text)
print(text, end="")
