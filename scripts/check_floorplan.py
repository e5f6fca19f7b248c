"""Floorplan targets of a placed level: openroad -python check_floorplan.py LEVEL DATABASE [CONFIG]"""
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

level, database = sys.argv[1], sys.argv[2]
config_path = sys.argv[3] if len(sys.argv) > 3 else os.path.join("flow", level, "config.mk")

TARGETS = {
    "ldu_link": {
        "aspect": 2.5,
        "utilization": (0.50, 0.65),
        "max_layer": "M6",
        "supply_layer": "M6",
        "sides": [
            (r"lane_(rx|tx)_\w+(\[\d+\])?", "south"),
            (r"(fab_\w+|sync_\w+|mbist_\w+|scan_\w+)(\[\d+\])?|test_mode|rst_core_n|clk_core", "north"),
            (r"ring_in_\w+(\[\d+\])?|clk_ring|rst_ring_n", "west"),
            (r"ring_out_\w+(\[\d+\])?", "east"),
        ],
        "upper_end": r"ring_\w+(\[\d+\])?|clk_ring|rst_ring_n",
        "middle": "clk_core",
        "chains": 4,
    },
    "duddon_ldu": {
        "aspect": 4 / 11,
        "utilization": (0.50, 0.85),
        "max_layer": "M7",
        # The top's supply pins are its M9 mesh straps, fed from the bumps (specification, Power;
        # the sign-off limits' top supply layer). M7 is its top signal layer, not its supply pins' layer.
        "supply_layer": "M9",
        "sides": [
            (r"lane_(rx|tx)_\w+(\[\d+\])?", "south"),
            (r"fab_\w+(\[\d+\])?|scan_(in|out)\[\d+\]", "north"),
            (r"ring_\w+(\[\d+\])?|tck|tms|tdi|trst_n|tdo|tdo_oe|scan_en|test_mode|clk_\w+|rst_\w+", "west"),
        ],
        "above_keepout": r"ring_\w+(\[\d+\])?|tck|tms|tdi|trst_n|tdo|tdo_oe|scan_en|test_mode|clk_\w+|rst_\w+",
        "chains": 32,
    },
}
KEEPOUT = 60.0
MAX_CHANNEL = 12.0
MIN_ROWS = 14.0
MIN_PIN_CHANNEL = 8.0
ASPECT_TOLERANCE = 0.03

if level not in TARGETS:
    sys.exit("check-floorplan: no targets for %s" % level)
target = TARGETS[level]
if not os.path.isfile(database):
    sys.exit("check-floorplan: %s not found" % database)

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
misses = []
notes = []


def um(value):
    return value / unit


def miss(text):
    misses.append(text)


# Flow settings
settings = {}
for line in open(config_path):
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
if settings.get("MAX_ROUTING_LAYER") != target["max_layer"]:
    miss("MAX_ROUTING_LAYER is %s, the level routes up to %s"
         % (settings.get("MAX_ROUTING_LAYER"), target["max_layer"]))

# Outline and utilization
die = block.getDieArea()
core = block.getCoreArea()
core_width = um(core.xMax() - core.xMin())
core_height = um(core.yMax() - core.yMin())
aspect = core_height / core_width
if abs(aspect / target["aspect"] - 1) > ASPECT_TOLERANCE:
    miss("core %.1f x %.1f um has height:width %.2f, target %.2f" % (core_width, core_height, aspect,
                                                                      target["aspect"]))
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / unit ** 2
utilization = used / (core_width * core_height)
low, high = target["utilization"]
if not low <= utilization <= high:
    miss("utilization %.1f%% outside %.0f-%.0f%%" % (100 * utilization, 100 * low, 100 * high))
notes.append("core %.1f x %.1f um, utilization %.1f%%" % (core_width, core_height, 100 * utilization))

# Placement status
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
if unplaced:
    miss("%d instances unplaced, e.g. %s" % (len(unplaced), unplaced[0]))

# Pins: side, layer, order
layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
max_index = layers.index(target["max_layer"])
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        miss("port %s has no pin shape" % name)
        continue
    if bterm.getSigType() in ("POWER", "GROUND"):
        wrong = {box.getTechLayer().getName() for box in boxes} - {target["supply_layer"]}
        if wrong:
            miss("supply pin %s on %s, target %s" % (name, sorted(wrong), target["supply_layer"]))
        continue
    box = boxes[0]
    if layers.index(box.getTechLayer().getName()) > max_index:
        miss("port %s on %s, above %s" % (name, box.getTechLayer().getName(), target["max_layer"]))
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(),
                 "north": die.yMax() - y}
    side = min(distances, key=distances.get)
    wanted = next((edge for pattern, edge in target["sides"] if re.fullmatch(pattern, name)), None)
    if wanted is None:
        miss("port %s has no side in the targets" % name)
    elif side != wanted:
        miss("port %s on the %s edge, target %s" % (name, side, wanted))
    if "upper_end" in target and re.fullmatch(target["upper_end"], name) and y < die.yMin() + 0.75 * (die.yMax() - die.yMin()):
        miss("port %s at y %.1f um, below the upper quarter" % (name, um(y)))
    if "above_keepout" in target and re.fullmatch(target["above_keepout"], name) \
            and y < die.yMin() + KEEPOUT * unit:
        miss("port %s at y %.1f um, beside the keep-out" % (name, um(y)))
    if name == target.get("middle") and abs(x - (die.xMin() + die.xMax()) / 2) > unit:
        miss("%s %.1f um from the middle of its edge" % (name, um(abs(x - (die.xMin() + die.xMax()) / 2))))

# Macros: inside the core, on grid, no overlap. In the partition the rows beside a macro are at least 14 um
# tall or absent; at the top the specification's 12 um channels take precedence.
boxes = {}
for inst in macros:
    box = inst.getBBox()
    boxes[inst.getName()] = box
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
        miss("macro %s is not fixed (%s)" % (inst.getName(), inst.getPlacementStatus()))
    if (box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax()
            or box.yMax() > core.yMax()):
        miss("macro %s leaves the core" % inst.getName())
    x, y = inst.getLocation()
    if x % 1 or y % 1:
        miss("macro %s off the manufacturing grid" % inst.getName())
names = sorted(boxes)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = boxes[first], boxes[second]
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            miss("macros %s and %s overlap" % (first, second))
for name, box in boxes.items() if level == "ldu_link" else []:
    below = [core.yMin()] + [other.yMax() for other_name, other in boxes.items()
                             if other_name != name and other.yMax() <= box.yMin()
                             and other.xMin() < box.xMax() and box.xMin() < other.xMax()]
    above = [core.yMax()] + [other.yMin() for other_name, other in boxes.items()
                             if other_name != name and other.yMin() >= box.yMax()
                             and other.xMin() < box.xMax() and box.xMin() < other.xMax()]
    for gap in (box.yMin() - max(below), min(above) - box.yMax()):
        if 0 < um(gap) < MIN_ROWS and um(gap) > 1.0:
            miss("macro %s leaves %.1f um of rows beside it, under %.0f" % (name, um(gap), MIN_ROWS))


def pin_face(inst):
    """The edge that holds the macro's signal pins after orientation."""
    orientation = inst.getOrient()
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(orientation, orientation)


def channel(inst):
    """Free width in front of the macro's pin face, up to the core edge or the next macro."""
    box = boxes[inst.getName()]
    face = pin_face(inst)
    others = [other for name, other in boxes.items() if name != inst.getName()
              and other.yMin() < box.yMax() and box.yMin() < other.yMax()]
    if face == "west":
        return um(box.xMin() - max([core.xMin()] + [o.xMax() for o in others if o.xMax() <= box.xMin()]))
    if face == "east":
        return um(min([core.xMax()] + [o.xMin() for o in others if o.xMin() >= box.xMax()]) - box.xMax())
    return 0.0


if level == "ldu_link":
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
    buffers = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
    if len(banks) != 2 or len(buffers) != 4:
        miss("expected 2 frame banks and 4 elastic buffers, found %d and %d" % (len(banks), len(buffers)))
    middle_y = (core.yMin() + core.yMax()) / 2
    for inst in banks:
        box = boxes[inst.getName()]
        if inst.getOrient() != "R0":
            miss("bank %s is %s, its pins must face west (R0)" % (inst.getName(), inst.getOrient()))
        if abs(box.xMax() - core.xMax()) > 1:
            miss("bank %s is %.2f um from the east core edge" % (inst.getName(), um(core.xMax() - box.xMax())))
        if box.yMax() < middle_y:
            miss("bank %s lies in the south half" % inst.getName())
    if banks and sum((boxes[i.getName()].yMin() + boxes[i.getName()].yMax()) / 2 for i in banks) / len(banks) \
            < middle_y:
        miss("the frame banks are centred in the south half")
    for inst in buffers:
        box = boxes[inst.getName()]
        if (box.yMin() + box.yMax()) / 2 > core.yMin() + (core.yMax() - core.yMin()) / 3:
            miss("elastic buffer %s is not in the south third" % inst.getName())
    for inst in banks + buffers:
        if channel(inst) < MIN_PIN_CHANNEL:
            miss("macro %s has %.1f um free in front of its pins, under %.0f"
                 % (inst.getName(), channel(inst), MIN_PIN_CHANNEL))

    # Lane order: lane n's first elastic buffer, reached from its input bits, is the n-th from the west
    def first_buffer(bit):
        net = block.findBTerm("lane_rx_data[%d]" % bit).getNet()
        frontier, seen = [net], set()
        for _ in range(16):
            following = []
            for net in frontier:
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    if not iterm.isInputSignal() or inst.getName() in seen:
                        continue
                    if inst.getMaster().getName() == "fakeregfile_64x64":
                        return inst.getName()
                    seen.add(inst.getName())
                    following += [out.getNet() for out in inst.getITerms()
                                  if out.isOutputSignal() and out.getNet() is not None]
            frontier = following
        return None

    by_x = sorted(buffers, key=lambda inst: boxes[inst.getName()].xMin())
    for lane in range(4):
        reached = first_buffer(64 * lane)
        if lane < len(by_x) and reached != by_x[lane].getName():
            miss("lane %d reaches elastic buffer %s, but the %d. from the west is %s"
                 % (lane, reached, lane + 1, by_x[lane].getName()))

if level == "duddon_ldu":
    links = {}
    for inst in macros:
        match = re.search(r"g_link\\?\[(\d+)\\?\]", inst.getName())
        if inst.getMaster().getName() == "ldu_link" and match:
            links[int(match.group(1))] = boxes[inst.getName()]
        else:
            miss("unexpected macro %s" % inst.getName())
    if sorted(links) != list(range(8)):
        miss("partitions found: %s, expected 0 to 7" % sorted(links))
    for inst in macros:
        if inst.getOrient() != "R0":
            miss("partition %s is %s, the abstract's pins face south and north only in R0"
                 % (inst.getName(), inst.getOrient()))
    order = [links[index] for index in sorted(links)]
    for west_box, east_box in zip(order, order[1:]):
        if east_box.xMin() <= west_box.xMin():
            miss("partitions are not in index order from west to east")
        if um(east_box.xMin() - west_box.xMax()) > MAX_CHANNEL:
            miss("channel of %.1f um between partitions" % um(east_box.xMin() - west_box.xMax()))
        if east_box.yMin() != west_box.yMin():
            miss("partitions are not in one row")
    if order:
        if um(order[0].yMin() - die.yMin()) > MAX_CHANNEL:
            miss("partitions stand %.1f um above the south edge" % um(order[0].yMin() - die.yMin()))
        if um(die.xMax() - order[-1].xMax()) > MAX_CHANNEL:
            miss("link 7 stands %.1f um from the east edge" % um(die.xMax() - order[-1].xMax()))
        if um(order[0].xMin() - die.xMin()) < KEEPOUT:
            miss("link 0 reaches into the keep-out column")

    # Keep-out: a hard placement blockage, routing obstructions on every signal layer, and no cell inside
    corner = (die.xMin(), die.yMin(), die.xMin() + KEEPOUT * unit, die.yMin() + KEEPOUT * unit)

    def covers(box):
        return (box.xMin() <= corner[0] and box.yMin() <= corner[1] and box.xMax() >= corner[2]
                and box.yMax() >= corner[3])

    rows_inside = [row.getName() for row in block.getRows()
                   if row.getBBox().xMin() < corner[2] and row.getBBox().yMin() < corner[3]]
    if rows_inside and not any(covers(blockage.getBBox()) and not blockage.isSoft()
                               and blockage.getMaxDensity() in (0, 100) for blockage in block.getBlockages()):
        miss("the %.0f um keep-out has rows and no hard placement blockage over them" % KEEPOUT)
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if covers(obstruction.getBBox())}
    for layer in layers[:max_index + 1]:
        if layer not in obstructed and layers.index(layer) > 0:
            miss("keep-out has no routing obstruction on %s" % layer)
    inside = [inst.getName() for inst in insts if inst.isPlaced() and not inst.getMaster().isBlock()
              and inst.getBBox().xMin() < corner[2] and inst.getBBox().yMin() < corner[3]]
    if inside:
        miss("%d cells in the keep-out, e.g. %s" % (len(inside), inside[0]))

    # Each link's lane and fabric ports lie over or under its partition
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(lane_(rx|tx)_data|fab_(rx|tx)_data)\[(\d+)\]", bterm.getName())
        if not match or not order:
            continue
        width = 64 if match.group(1).startswith("lane") else 256
        index = int(match.group(4)) // (width * 4 if width == 64 else width)
        box = next(iter(pin.getBoxes() for pin in bterm.getBPins()))[0]
        x = (box.xMin() + box.xMax()) / 2
        if index in links and not links[index].xMin() <= x <= links[index].xMax():
            miss("port %s is not beside link %d" % (bterm.getName(), index))

    # Groups: the cycle synchronizer between links 3 and 4, the TAP in the west column
    def centre(pattern):
        members = [inst.getBBox() for inst in insts
                   if re.match(pattern, inst.getName().replace("\\", "")) and inst.isPlaced()]
        if not members:
            return None
        return sum((b.xMin() + b.xMax()) / 2 for b in members) / len(members)

    sync_x = centre(r"u_cycle_sync\.")
    if sync_x is None:
        miss("no placed cell of u_cycle_sync")
    elif 3 in links and 4 in links and not links[3].xMax() - 20 * unit <= sync_x <= links[4].xMin() + 20 * unit:
        miss("the cycle synchronizer is centred at x %.1f um, not between links 3 and 4" % um(sync_x))
    tap_x = centre(r"u_tap\.")
    if tap_x is None:
        miss("no placed cell of u_tap")
    elif tap_x > die.xMin() + KEEPOUT * unit:
        miss("the TAP is centred at x %.1f um, east of the west column" % um(tap_x))

# Scan chains once stitched: the count, lockup latches, no synchronizer first stage at a chain's end, and
# the balance of the level's own chains where no chain runs on into a partition
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
stitched = [inst for inst in scan_flops
            if inst.findITerm("SI").getNet() is not None
            and not any(i.getMaster().getName().startswith("TIELO")
                        for i in [t.getInst() for t in inst.findITerm("SI").getNet().getITerms()
                                  if t.isOutputSignal()])]
if stitched:
    chains, errors, left_out = scan_chains.level_chains(block, target["chains"])
    for text in errors[:20]:
        miss("scan: %s" % text)
    if len(errors) > 20:
        miss("scan: and %d more chain errors" % (len(errors) - 20))
    lengths = [chain.flops for chain in chains]
    enters_partition = any(chain.end and chain.end[0] == "partition" for chain in chains)
    if lengths and not enters_partition:
        spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
        if spread > 0.02:
            miss("scan chains of %d to %d flops, spread %.1f%% over 2%%" % (min(lengths), max(lengths), 100 * spread))
    notes.append("%d scan chains of %s flops, %d lockup latches, %d scan flops left out%s"
                 % (len(chains), " ".join(map(str, lengths)),
                    sum(1 for chain in chains for element in chain.elements if element[0] == "latch"), left_out,
                    ", balance with the partitions' chains is scan-check's" if enters_partition else ""))
else:
    notes.append("%d scan flops, chains not stitched yet" % len(scan_flops))

for note in notes:
    print("check-floorplan %s: %s" % (level, note))
for text in misses:
    print("check-floorplan %s: MISS %s" % (level, text))
print("check-floorplan %s: %s" % (level, "FAIL, %d misses" % len(misses) if misses else "pass"))
sys.exit(1 if misses else 0)
