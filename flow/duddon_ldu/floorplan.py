"""duddon_ldu floorplan from the synthesized netlist: outline, partitions, keep-out, fences and pins.

Usage: openroad -python floorplan.py 1_synth.odb OUT_DIR
Writes OUT_DIR/outline.mk (die and core), pins.tcl (FOOTPRINT_TCL) and macros.tcl (MACRO_PLACEMENT_TCL).
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan_common as fp  # noqa: E402

# Outline
LINKS = 8
KEEPOUT = 60.0
CHANNEL = 4.32
EDGE = 4.32
PARTITION_GRID = 0.432
ROW_HALO = 1.08
PIN_ACCESS = 0.5
PIN_DEPTH = 0.192
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
ASPECT = 11 / 4

# Fences
FENCE_GAP = 2.16
WEST_STRIP = 4.32
WEST_CORRIDOR = 21.6
MIDDLE_HEIGHT = 43.2
FENCE_UTILIZATION = 0.60
SCAN_GROWTH = 1.25
SHARED_NET = 64
GATE_DEPTH = 6

# Utilization of the rows in each band: the south band holds only the lane port buffers, and the north band
# may not exceed its limit at the fixed aspect
NORTH_UTILIZATION = 0.50
SOUTH_UTILIZATION = 0.25

sys.stdout.reconfigure(line_buffering=True)
odb_path, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
design, block = fp.load(odb_path)
db = design.getDb()

# Partitions, link 0 to 7 by the index in their instance names
partitions = {}
for inst in fp.macros(block):
    match = re.search(r"g_link\\?\[(\d+)\\?\]", inst.getName())
    if inst.getMaster().getName() != "ldu_link" or not match:
        sys.exit("unexpected macro %s (%s)" % (inst.getName(), inst.getMaster().getName()))
    partitions[int(match.group(1))] = inst
if sorted(partitions) != list(range(LINKS)):
    sys.exit("expected ldu_link instances 0 to %d, found %s" % (LINKS - 1, sorted(partitions)))
master = partitions[0].getMaster()
link_width = fp.microns(block, master.getWidth())
link_height = fp.microns(block, master.getHeight())

# Row of partitions east of the keep-out
first_x = fp.snap_up(KEEPOUT + CHANNEL, PARTITION_GRID)
pitch = fp.snap_up(link_width + CHANNEL, PARTITION_GRID)
link_x = [first_x + index * pitch for index in range(LINKS)]
die_width = fp.snap_up(link_x[-1] + link_width + EDGE, PARTITION_GRID)
core_width = die_width - 2 * fp.MARGIN

# South band: the lane port buffers only, east of the keep-out
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
lane_ports = [bterm for bterm in signal_ports if bterm.getName().startswith("lane_")]
buffer_master = db.findMaster(PORT_BUFFER)
buffer_area = fp.microns(block, buffer_master.getWidth()) * fp.microns(block, buffer_master.getHeight())
south_rows = len(lane_ports) * buffer_area / SOUTH_UTILIZATION / (die_width - first_x)
link_y = fp.snap_up(fp.MARGIN + south_rows + ROW_HALO, fp.MACRO_Y_GRID)

# Fences: the TAP, the top ring node and the reset synchronizers in the column above the keep-out, beside
# their ports, and the cycle synchronizer and MBIST controller at the middle of the strip. Registers are
# matched by name. Flat synthesis leaves the logic between them unnamed, so a gate joins a fence when all the
# registers around it belong to it. The fabric slices need no fence, since their pins hold them over their
# partitions.
FENCE_PATTERNS = {
    "west": r"u_tap\.|u_ring_node\.|u_core_reset_sync\.|u_ring_reset_sync\.|core_reset_node_q|ring_reset_node_q",
    "middle": r"u_cycle_sync\.|u_mbist_ctrl\.|core_reset_middle_q|top_status",
}

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
gate_names = {inst.getName() for inst in cells if re.fullmatch(r"_\d+_", inst.getName())}
fence_of = {inst.getName(): next((fence for fence, pattern in FENCE_PATTERNS.items()
                                  if re.match(pattern, inst.getName().replace("\\", ""))), None)
            for inst in cells if inst.getName() not in gate_names}


def neighbours(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > SHARED_NET:
            continue
        for other in net.getITerms():
            if other.getInst().getName() != inst.getName() and not other.getInst().getMaster().isBlock():
                yield other.getInst().getName()


for _ in range(GATE_DEPTH):
    joined = {}
    for inst in cells:
        if inst.getName() not in gate_names or inst.getName() in fence_of:
            continue
        labels = {fence_of[name] for name in neighbours(inst) if name in fence_of}
        if len(labels) == 1 and None not in labels:
            joined[inst.getName()] = labels.pop()
    if not joined:
        break
    fence_of.update(joined)

fence_gates = {fence: [] for fence in FENCE_PATTERNS}
fence_cells = {fence: 0 for fence in FENCE_PATTERNS}
fence_area = {fence: 0.0 for fence in FENCE_PATTERNS}
for inst in cells:
    fence = fence_of.get(inst.getName())
    if fence is None:
        continue
    gate = inst.getName() in gate_names
    fence_cells[fence] += 1
    fence_area[fence] += (fp.microns(block, inst.getMaster().getWidth()) * fp.microns(block, inst.getMaster().getHeight())
                          * (1.0 if gate else SCAN_GROWTH))
    if gate:
        fence_gates[fence].append(inst.getName())

# North band: the rest of the outline at the specification's 11:4. It must hold every cell outside the west
# fence, flops at the size of their scan twin, and the port buffers of the north and west edges.
band_bottom = link_y + link_height
die_height = round(die_width / ASPECT / fp.MACRO_Y_GRID) * fp.MACRO_Y_GRID
cell_area, _ = fp.cell_areas(block, db)
north_area = cell_area - fence_area["west"] + (len(signal_ports) - len(lane_ports)) * buffer_area
north_utilization = north_area / core_width / (die_height - fp.MARGIN - ROW_HALO - band_bottom)
if north_utilization > NORTH_UTILIZATION:
    sys.exit("the band above the partitions would be %.0f%% full" % (100 * north_utilization))


# Fence boxes, with edges on sites and rows, or the detailed placer leaves cells across them. The global
# placer charges the keep-out's missing rows to every fence as fixed area, so a fence is that much larger
# than its cells need, or placement diverges (GPL-0305). Buffers that repair drops into a fence must reach
# free rows within the detailed placer's 27 um: the west fence leaves a corridor beside link 0, and the
# middle fence is at most two such reaches tall.
def fence_box(left, bottom, right, top):
    return (fp.MARGIN + fp.snap_up(left - fp.MARGIN, fp.SITE_WIDTH),
            fp.MARGIN + fp.snap_up(bottom - fp.MARGIN, fp.ROW_HEIGHT),
            fp.MARGIN + fp.snap_down(right - fp.MARGIN, fp.SITE_WIDTH),
            fp.MARGIN + fp.snap_down(top - fp.MARGIN, fp.ROW_HEIGHT))


keepout_charge = (KEEPOUT - fp.MARGIN) * fp.snap_up(KEEPOUT - fp.MARGIN, fp.ROW_HEIGHT)
middle_x = (link_x[3] + link_width + link_x[4]) / 2
middle_bottom = band_bottom + ROW_HALO + FENCE_GAP
middle_width = (keepout_charge + fence_area["middle"] / FENCE_UTILIZATION) / MIDDLE_HEIGHT
fences = {
    "west": fence_box(WEST_STRIP, KEEPOUT + FENCE_GAP, KEEPOUT - WEST_CORRIDOR,
                      die_height - fp.MARGIN - FENCE_GAP),
    "middle": fence_box(middle_x - middle_width / 2, middle_bottom, middle_x + middle_width / 2,
                        middle_bottom + MIDDLE_HEIGHT),
}
die = (0.0, 0.0, die_width, die_height)
core = (fp.MARGIN, fp.MARGIN, die_width - fp.MARGIN, die_height - fp.MARGIN)
print("cells %.0f um2 and %d port buffers; die %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um at pitch %.3f"
      % (cell_area, len(signal_ports), die_width, die_height, die_width / die_height, link_width, link_height,
         pitch))
print("channels %.3f um between partitions, %.3f um to the keep-out, %.3f um east, %.3f um south; "
      "north band %.3f um, %.0f%% full"
      % (pitch - link_width, first_x - KEEPOUT, die_width - link_x[-1] - link_width, link_y,
         die_height - band_bottom, 100 * north_utilization))
with open(os.path.join(out_dir, "outline.mk"), "w") as out:
    out.write("# Written by flow/duddon_ldu/floorplan.py; do not edit\n")
    out.write("export DIE_AREA = %.3f %.3f %.3f %.3f\n" % die)
    out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)

# Partitions, all R0
script = fp.Script()
for index, inst in sorted(partitions.items()):
    script.add("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation R0 -exact"
               % (inst.getName(), link_x[index], link_y))

# The top routes only on M7 over a partition. Its pins stay reachable from the channels and bands.
for index in range(LINKS):
    box = (link_x[index] + PIN_ACCESS, link_y + PIN_ACCESS,
           link_x[index] + link_width - PIN_ACCESS, link_y + link_height - PIN_ACCESS)
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        script.add("create_obstruction -region {%.3f %.3f %.3f %.3f} -layer %s -except_pg" % (box + (layer,)))

# PLL keep-out: no cells, no signal wires, and no rows, so that it gets no taps either
script.add("create_blockage -region {0 0 %.3f %.3f}" % (KEEPOUT, KEEPOUT))
for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    script.add("create_obstruction -region {0 0 %.3f %.3f} -layer %s" % (KEEPOUT, KEEPOUT, layer))
script.add("""set block [ord::get_db_block]
set edge [ord::microns_to_dbu %.3f]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $edge || [$box xMin] >= $edge } {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr { ([$box xMax] - $edge) / $spacing }]
  set name [$row getName]
  set orient [$row getOrient]
  set x [expr { [$box xMax] - $sites * $spacing }]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}""" % KEEPOUT)

# Fences
for fence, pattern in FENCE_PATTERNS.items():
    box = fences[fence]
    print("fence %s: %d cells (%d gates), %.1f x %.1f um, %.0f%% full"
          % (fence, fence_cells[fence], len(fence_gates[fence]), box[2] - box[0], box[3] - box[1],
             100 * fence_area[fence] / ((box[2] - box[0]) * (box[3] - box[1]))))
    script.add("set region [odb::dbRegion_create $block %s]" % fence)
    script.add("odb::dbBox_create $region %d %d %d %d" % tuple(round(value * block.getDbUnitsPerMicron())
                                                               for value in box))
    script.add("$region setRegionType EXCLUSIVE")
    script.add("set group [odb::dbGroup_create $region %s]" % fence)
    script.add("foreach inst [$block getInsts] {")
    script.add("  if { [regexp {^(%s)} [string map {\\\\ {}} [$inst getName]]] } {" % pattern)
    script.add("    $group addInst $inst")
    script.add("  }")
    script.add("}")
    script.add("foreach name {%s} {" % " ".join(fence_gates[fence]))
    script.add("  set inst [$block findInst $name]")
    script.add("  if { $inst != \"NULL\" } {")
    script.add("    $group addInst $inst")
    script.add("  }")
    script.add("}")
script.write(os.path.join(out_dir, "macros.tcl"))

# Pins
names = sorted((bterm.getName() for bterm in signal_ports), key=fp.bus_key)
south, north, west = {}, {}, {}


def link_pin_x(pin):
    """x of a partition port's pin, relative to the partition."""
    mterm = master.findMTerm(pin)
    if mterm is None:
        sys.exit("ldu_link has no port %s" % pin)
    box = mterm.getBBox()
    return fp.microns(block, (box.xMin() + box.xMax()) / 2)


def take(name):
    names.remove(name)
    return name


# South and north: each link's ports straight below and above the partition's own pins
for index in range(LINKS):
    for direction in ("rx", "tx"):
        for bit in range(256):
            top = take("lane_%s_data[%d]" % (direction, 256 * index + bit))
            south[top] = link_x[index] + link_pin_x("lane_%s_data[%d]" % (direction, bit))
        for lane in range(4):
            for kind in ("ctrl", "valid"):
                top = take("lane_%s_%s[%d]" % (direction, kind, 4 * index + lane))
                south[top] = link_x[index] + link_pin_x("lane_%s_%s[%d]" % (direction, kind, lane))
        for bit in range(256):
            top = take("fab_%s_data[%d]" % (direction, 256 * index + bit))
            north[top] = link_x[index] + link_pin_x("fab_%s_data[%d]" % (direction, bit))
    for port in ("fab_rx_valid", "fab_rx_last", "fab_rx_ready", "fab_tx_valid", "fab_tx_ready"):
        north[take("%s[%d]" % (port, index))] = link_x[index] + link_pin_x(port)
    for chain in range(4):
        for port in ("scan_in", "scan_out"):
            north[take("%s[%d]" % (port, 4 * index + chain))] = \
                link_x[index] + link_pin_x("%s[%d]" % (port, chain))

# Design-clock enable and resync at the middle of the north edge, above the synchronizer
for offset, port in enumerate(("fab_dclk_en", "fab_resync")):
    north[take(port)] = middle_x + (offset - 0.5) * 4 * fp.TRACK_PITCH

# West, above the keep-out: clk_core lowest, nearest the PLL, then the rest of the test and ring ports
west_order = ["clk_core", "rst_core_n", "clk_ring", "rst_ring_n", "scan_en", "test_mode"]
west_order += [name for name in names if name.startswith("ring_in_")]
west_order += [name for name in names if name.startswith("ring_out_")]
west_order += ["tck", "tms", "tdi", "trst_n", "tdo", "tdo_oe"]
for index, name in enumerate(west_order):
    west[take(name)] = fp.on_track(KEEPOUT + 2.0 + index * 8 * fp.TRACK_PITCH)

if names:
    sys.exit("ports without a side: %s" % names[:20])

pins = fp.Script()
for name, x in sorted(south.items(), key=lambda item: fp.bus_key(item[0])):
    pins.add("place_pin -pin_name {%s} -layer M5 -location {%.3f %.3f} -pin_size {0.024 %.3f} "
             "-force_to_die_boundary" % (name, fp.on_track(x), PIN_DEPTH / 2, PIN_DEPTH))
for name, x in sorted(north.items(), key=lambda item: fp.bus_key(item[0])):
    pins.add("place_pin -pin_name {%s} -layer M5 -location {%.3f %.3f} -pin_size {0.024 %.3f} "
             "-force_to_die_boundary" % (name, fp.on_track(x), die_height - PIN_DEPTH / 2, PIN_DEPTH))
for name, y in sorted(west.items(), key=lambda item: fp.bus_key(item[0])):
    pins.add("place_pin -pin_name {%s} -layer M4 -location {%.3f %.3f} -pin_size {%.3f 0.024} "
             "-force_to_die_boundary" % (name, PIN_DEPTH / 2, y, PIN_DEPTH))
pins.write(os.path.join(out_dir, "pins.tcl"))
print("pins: south %d, north %d, west %d" % (len(south), len(north), len(west)))
