"""duddon_ldu floorplan from the synthesized netlist: outline, partitions, keep-out and pins.

Usage: openroad -python floorplan.py 1_synth.odb OUT_DIR
Writes OUT_DIR/outline.mk (die and core), pins.tcl (FOOTPRINT_TCL) and macros.tcl (MACRO_PLACEMENT_TCL).
"""
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan_common as fp  # noqa: E402

LINKS = 8
KEEPOUT = 60.0
CHANNEL = 4.32
EDGE = 4.32
PARTITION_GRID = 0.432
ROW_HALO = 1.08
PIN_ACCESS = 0.5
PIN_DEPTH = 0.192
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
FENCE_GAP = 2.16
PORT_STRIP = 4.32
WEST_STRIP = 4.32
ROW = 0.27
FENCE_UTILIZATION = 0.60
SCAN_GROWTH = 1.25
SHARED_NET = 64
GATE_DEPTH = 6

# The south band holds only the lane port buffers
SOUTH_UTILIZATION = 0.25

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

# Fences for the top's own groups: each link's fabric slices and reset pipeline over its partition, the
# synchronizer and MBIST controller at the middle, the TAP, ring node and reset synchronizers in the west
# column. Registers are matched by name. Flat synthesis leaves the logic between them unnamed, so a gate
# joins the group of the registers around it when they all belong to one group.
patterns = [("fabric_%d" % index,
             r"g_link\[%d\]\.(u_rx_slice|u_tx_slice|fabric_reset_q|core_reset_q|ring_reset_q)|frame_taken\[%d\]"
             % (index, index)) for index in range(LINKS)]
patterns.append(("middle", r"u_cycle_sync\.|u_mbist_ctrl\.|core_reset_middle_q|top_status"))
patterns.append(("west", r"u_tap\.|u_ring_node\.|u_core_reset_sync\.|u_ring_reset_sync\.|core_reset_node_q"
                 r"|ring_reset_node_q"))

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
unnamed = [inst for inst in cells if re.fullmatch(r"_\d+_", inst.getName())]
group_of = {}
for inst in cells:
    if inst in unnamed:
        continue
    name = inst.getName().replace("\\", "")
    group_of[inst.getName()] = next((group for group, pattern in patterns if re.match(pattern, name)), None)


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
    for inst in unnamed:
        if inst.getName() in group_of:
            continue
        labels = {group_of[name] for name in neighbours(inst) if name in group_of}
        if len(labels) == 1 and None not in labels:
            joined[inst.getName()] = labels.pop()
    if not joined:
        break
    group_of.update(joined)

areas = {group: 0.0 for group, _ in patterns}
gates = {group: [] for group, _ in patterns}
for inst in cells:
    group = group_of.get(inst.getName())
    if group is None:
        continue
    master_area = fp.microns(block, inst.getMaster().getWidth()) * fp.microns(block, inst.getMaster().getHeight())
    areas[group] += master_area * (SCAN_GROWTH if inst not in unnamed else 1.0)
    if inst in unnamed:
        gates[group].append(inst.getName())

# North band: the fences on the partitions' north edges, with gaps between them for clock and repair
# buffers, which join no group, then a strip for the port buffers along the north edge. All fences are
# equally tall, and the middle one narrows the fabric fences of links 3 and 4.
band_bottom = link_y + link_height
fence_bottom = band_bottom + ROW_HALO + FENCE_GAP
middle_x = (link_x[3] + link_width + link_x[4]) / 2
middle_width = 0.0


def fabric_spans():
    spans = {}
    for index in range(LINKS):
        left = link_x[index] + FENCE_GAP
        right = link_x[index] + link_width - FENCE_GAP
        if index == 3:
            right = middle_x - middle_width / 2 - FENCE_GAP
        if index == 4:
            left = middle_x + middle_width / 2 + FENCE_GAP
        spans["fabric_%d" % index] = (left, right)
    return spans


for _ in range(3):
    fence_height = max(fp.snap_up(areas[group] / FENCE_UTILIZATION / (right - left), ROW)
                       for group, (left, right) in fabric_spans().items())
    middle_width = fp.snap_up(areas["middle"] / FENCE_UTILIZATION / fence_height, PARTITION_GRID)
fence_height = max(fp.snap_up(areas[group] / FENCE_UTILIZATION / (right - left), ROW)
                   for group, (left, right) in fabric_spans().items())
fence_top = fence_bottom + fence_height
boxes = {group: (left, fence_bottom, right, fence_top) for group, (left, right) in fabric_spans().items()}
boxes["middle"] = (middle_x - middle_width / 2, fence_bottom, middle_x + middle_width / 2, fence_top)
die_height = fp.snap_up(fence_top + PORT_STRIP + fp.MARGIN, fp.MACRO_Y_GRID)
boxes["west"] = (WEST_STRIP, KEEPOUT + FENCE_GAP, KEEPOUT, die_height - fp.MARGIN - PORT_STRIP)
die = (0.0, 0.0, die_width, die_height)
core = (fp.MARGIN, fp.MARGIN, die_width - fp.MARGIN, die_height - fp.MARGIN)
cell_area, _ = fp.cell_areas(block, db)
print("cells %.0f um2 and %d port buffers; die %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um at pitch %.3f"
      % (cell_area, len(signal_ports), die_width, die_height, die_width / die_height, link_width, link_height,
         pitch))
print("channels %.3f um between partitions, %.3f um to the keep-out, %.3f um east, %.3f um south; "
      "north band %.3f um"
      % (pitch - link_width, first_x - KEEPOUT, die_width - link_x[-1] - link_width, link_y,
         die_height - band_bottom))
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
unit = block.getDbUnitsPerMicron()
for group, pattern in patterns:
    box = boxes[group]
    fill = areas[group] / ((box[2] - box[0]) * (box[3] - box[1]))
    members = sum(1 for name in group_of.values() if name == group)
    if members == 0:
        sys.exit("fence %s: no instance matches %s" % (group, pattern))
    print("fence %s: %d cells (%d gates), %.1f x %.1f um, %.0f%% full"
          % (group, members, len(gates[group]), box[2] - box[0], box[3] - box[1], 100 * fill))
    script.add("set region [odb::dbRegion_create $block %s]" % group)
    script.add("odb::dbBox_create $region %d %d %d %d" % tuple(round(value * unit) for value in box))
    script.add("$region setRegionType EXCLUSIVE")
    script.add("set group [odb::dbGroup_create $region %s]" % group)
    script.add("foreach inst [$block getInsts] {")
    script.add("  if { [regexp {^(%s)} [string map {\\ {}} [$inst getName]]] } {" % pattern)
    script.add("    $group addInst $inst")
    script.add("  }")
    script.add("}")
    script.add("foreach name {%s} {" % " ".join(gates[group]))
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
middle_x = (link_x[3] + link_width + link_x[4]) / 2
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
