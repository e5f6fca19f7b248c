"""ldu_link floorplan: openroad -python floorplan.py 1_synth.odb OUT_DIR (outline.mk, pins.tcl, macros.tcl)"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan_common as fp  # noqa: E402

UTILIZATION = 0.53
ASPECT = 2.5
SOUTH_BAND = 14.04
NORTH_BAND = 14.04
PIN_FACE_KEEPOUT = 3.0
PIN_FACE_DENSITY = 30
CLOCK_GAP = 0.5
PIN_DEPTH = 0.192

odb_path, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
design, block = fp.load(odb_path)
db = design.getDb()

# Outline
cell_area, macro_area = fp.cell_areas(block, db)
width, height = fp.outline((cell_area + macro_area) / UTILIZATION, ASPECT)
core = (fp.MARGIN, fp.MARGIN, fp.MARGIN + width, fp.MARGIN + height)
die = (0.0, 0.0, core[2] + fp.MARGIN, core[3] + fp.MARGIN)
print("cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%"
      % (cell_area, macro_area, width, height, 100 * (cell_area + macro_area) / (width * height)))
with open(os.path.join(out_dir, "outline.mk"), "w") as out:
    out.write("# Written by flow/ldu_link/floorplan.py; do not edit\n")
    out.write("export DIE_AREA = %.3f %.3f %.3f %.3f\n" % die)
    out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)

# Macros
buffers = [inst for inst in fp.macros(block) if inst.getMaster().getName() == "fakeregfile_64x64"]
banks = sorted((inst for inst in fp.macros(block) if inst.getMaster().getName() == "fakeram7_64x256"),
               key=lambda inst: inst.getName())
if len(buffers) != 4 or len(banks) != 2 or len(fp.macros(block)) != 6:
    sys.exit("expected 4 fakeregfile_64x64 and 2 fakeram7_64x256, found %s"
             % sorted(inst.getMaster().getName() for inst in fp.macros(block)))

# Each lane's elastic buffer is the regfile that its input bits reach first
lane_buffer = []
for lane in range(4):
    ports = ["lane_rx_data[%d]" % bit for bit in range(64 * lane, 64 * lane + 64)]
    votes = fp.fanout_macros(block, ports, {"fakeregfile_64x64"})
    if not votes:
        sys.exit("lane %d reaches no elastic buffer" % lane)
    lane_buffer.append(max(votes, key=votes.get))
if len(set(lane_buffer)) != 4:
    sys.exit("lanes do not map one to one onto elastic buffers: %s" % lane_buffer)

script = fp.Script()

def place(name, x, y, orientation):
    script.add("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact"
               % (name, x, y, orientation))

def keepout(x1, y1, x2, y2):
    script.add("create_blockage -region {%.3f %.3f %.3f %.3f} -max_density %d"
               % (x1, y1, x2, y2, PIN_FACE_DENSITY))

# Elastic buffers in two back-to-back pairs, lane order west to east. Lanes 0 and 2 face west (R0),
# lanes 1 and 3 face east (MY), so that three equal channels take the pin faces.
buffer_width = fp.microns(block, buffers[0].getMaster().getWidth())
buffer_height = fp.microns(block, buffers[0].getMaster().getHeight())
channel = (width - 4 * buffer_width) / 3
buffer_y = fp.snap_up(core[1] + SOUTH_BAND, fp.MACRO_Y_GRID)
pair_x = [core[0] + channel, core[0] + 2 * channel + 2 * buffer_width]
for lane, name in enumerate(lane_buffer):
    x = fp.snap_down(pair_x[lane // 2] - core[0], fp.SITE_WIDTH) + core[0] + (lane % 2) * buffer_width
    x = round(x, 3)
    if lane % 2 == 0:
        place(name, x, buffer_y, "R0")
        keepout(x - PIN_FACE_KEEPOUT, buffer_y, x, buffer_y + buffer_height)
    else:
        place(name, x, buffer_y, "MY")
        keepout(x + buffer_width, buffer_y, x + buffer_width + PIN_FACE_KEEPOUT, buffer_y + buffer_height)

# Frame banks stacked against the east core edge, pins facing west. The gap between them keeps both
# origins on the 2.16 um grid.
bank_width = fp.microns(block, banks[0].getMaster().getWidth())
bank_height = fp.microns(block, banks[0].getMaster().getHeight())
bank_pitch = fp.snap_up(bank_height, fp.MACRO_Y_GRID)
bank_x = round(core[2] - bank_width, 3)
upper_y = fp.snap_down(core[3] - NORTH_BAND - bank_height, fp.MACRO_Y_GRID)
lower_y = upper_y - bank_pitch
if lower_y - (buffer_y + buffer_height) < 14.0:
    sys.exit("banks and elastic buffers leave %.1f um of rows between them"
             % (lower_y - buffer_y - buffer_height))
place(banks[0].getName(), bank_x, upper_y, "R0")
place(banks[1].getName(), bank_x, lower_y, "R0")
keepout(bank_x - PIN_FACE_KEEPOUT, lower_y, bank_x, upper_y + bank_height)
script.write(os.path.join(out_dir, "macros.tcl"))

# Pins
sides = {"south": {}, "north": {}, "west": {}, "east": {}}
names = sorted((bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND")), key=fp.bus_key)

def take(pattern):
    chosen = [name for name in names if re.fullmatch(pattern, name)]
    for name in chosen:
        names.remove(name)
    return chosen

# South: each lane's receive then transmit bits over its quarter of the edge
quarter = width / 4
for lane in range(4):
    lane_pins = []
    for direction in ("rx", "tx"):
        data = ["lane_%s_data[%d]" % (direction, bit) for bit in range(64 * lane, 64 * lane + 64)]
        lane_pins += data + ["lane_%s_ctrl[%d]" % (direction, lane), "lane_%s_valid[%d]" % (direction, lane)]
    for name in lane_pins:
        names.remove(name)
    start = core[0] + lane * quarter
    sides["south"].update(fp.spread(lane_pins, start + 0.5, start + quarter - 0.5))

# North: receive fabric west, control around clk_core in the middle, transmit fabric east
middle = fp.on_track((die[0] + die[2]) / 2)
sides["north"]["clk_core"] = middle
names.remove("clk_core")
fabric_rx = take(r"fab_rx_\w+(\[\d+\])?")
control_west = take(r"(sync_\w+|mbist_\w+(\[\d+\])?|fab_resync|rst_core_n)")
control_east = take(r"(scan_\w+(\[\d+\])?|test_mode)")
fabric_tx = take(r"fab_tx_\w+(\[\d+\])?")
control_width = 2 * fp.TRACK_PITCH * max(len(control_west), len(control_east)) + 0.2
sides["north"].update(fp.spread(fabric_rx, core[0] + 0.5, middle - CLOCK_GAP - control_width))
sides["north"].update(fp.spread(control_west, middle - CLOCK_GAP - control_width, middle - CLOCK_GAP))
sides["north"].update(fp.spread(control_east, middle + CLOCK_GAP, middle + CLOCK_GAP + control_width))
sides["north"].update(fp.spread(fabric_tx, middle + CLOCK_GAP + control_width, core[2] - 0.5))

# West and east, upper end: the ring passes straight through, ring_out level with ring_in
ring_in = take(r"ring_in_\w+(\[\d+\])?") + take(r"(clk_ring|rst_ring_n)")
ring_top = core[3] - 1.0
ring_y = {name: fp.on_track(ring_top - index * 4 * fp.TRACK_PITCH) for index, name in enumerate(ring_in)}
sides["west"] = ring_y
ring_out = take(r"ring_out_\w+(\[\d+\])?")
for name in ring_out:
    sides["east"][name] = ring_y[name.replace("ring_out", "ring_in")]

if names:
    sys.exit("ports without a side: %s" % names)

pins = fp.Script()
for side, placed in sides.items():
    for name, position in sorted(placed.items(), key=lambda item: fp.bus_key(item[0])):
        if side in ("south", "north"):
            y = die[1] + PIN_DEPTH / 2 if side == "south" else die[3] - PIN_DEPTH / 2
            pins.add("place_pin -pin_name {%s} -layer M5 -location {%.3f %.3f} -pin_size {0.024 %.3f} "
                     "-force_to_die_boundary" % (name, position, y, PIN_DEPTH))
        else:
            x = die[0] + PIN_DEPTH / 2 if side == "west" else die[2] - PIN_DEPTH / 2
            pins.add("place_pin -pin_name {%s} -layer M4 -location {%.3f %.3f} -pin_size {%.3f 0.024} "
                     "-force_to_die_boundary" % (name, x, position, PIN_DEPTH))
pins.write(os.path.join(out_dir, "pins.tcl"))
print("pins: %s" % ", ".join("%s %d" % (side, len(placed)) for side, placed in sides.items()))
