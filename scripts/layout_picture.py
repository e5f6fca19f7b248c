"""Writes a small PNG of a routed GDS for the README."""
import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="LEFs giving the size of cells the GDS leaves empty")
parser.add_argument("--width", type=int, default=720)
parser.add_argument("--tile", type=float, default=2.0, help="density tile (um)")
parser.add_argument("--turn", action="store_true", help="a quarter turn clockwise, north to the right")
parser.add_argument("--straps", type=int, nargs="+", default=[5, 6], help="metal levels whose power straps are drawn")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

start = time.time()


def note(text):
    print("layout_picture: %s (%.1f s)" % (text, time.time() - start), flush=True)


if not os.path.isfile(args.gds):
    sys.exit("layout_picture: no GDS at %s" % args.gds)
layout = db.Layout()
layout.read(args.gds)
if len(layout.top_cells()) != 1:
    sys.exit("layout_picture: %s has %d top cells" % (args.gds, len(layout.top_cells())))
top = layout.top_cell()
note("read %s, top cell %s, %d cells" % (args.gds, top.name, layout.cells()))

# ASAP7 GDS layers
# The platform's layer map names no layer for placement blockages and regions, and the GDS
# writer put the top's PLL keep-out on 31/0 and its two fences on 32/0.
BOUNDARY = layout.layer(100, 0)
DIE = layout.layer(235, 0)
KEEPOUT = layout.layer(31, 0)
FENCE = layout.layer(32, 0)
M1 = layout.layer(19, 0)
METALS = {level: layout.layer(number, 0) for level, number in
          ((2, 20), (3, 30), (4, 40), (5, 50), (6, 60), (7, 70), (8, 80), (9, 90))}

# Picture layers
MACRO = layout.layer(1000, 0)
STRAP = {level: layout.layer(1000 + 10 * level, 0) for level in (5, 6, 7, 8, 9)}
HAIRLINE = {level: layout.layer(1005 + 10 * level, 0) for level in (5, 6, 7, 8, 9)}
RING = {source: layout.layer(1100 + number, 0) for number, source in enumerate((DIE, KEEPOUT, FENCE))}
DENSITY_STEPS = [0.05, 0.2, 0.4, 0.6, 0.8, 1.0, 1.2, 1.4]
DENSITY = [layout.layer(2000 + step, 0) for step in range(len(DENSITY_STEPS))]

# Macro outlines
# Macros without a GDS view are written as empty cells, so their box comes from the LEF SIZE.
sizes = {}
for name in args.lef:
    with open(name) as lef:
        text = lef.read()
    for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                           re.S | re.M):
        sizes[macro] = (float(width), float(height))
for cell in layout.each_cell():
    if cell.is_empty() and cell.child_instances() == 0:
        if cell.name not in sizes:
            sys.exit("layout_picture: cell %s is empty and no LEF gives its size" % cell.name)
        cell.shapes(MACRO).insert(db.DBox(0, 0, *sizes[cell.name]))

# A tall block is turned to fit the width, after the macro boxes so that they turn with it
if args.turn:
    layout.transform(db.Trans(db.Trans.R270))

# Rails and straps
# The M2 follow-pins lie on the M1 rails. Left in, they would paint every row solid.
# Wires at least 0.1 um wide on M5 and up are the power grid.
rail_length = round(2.0 / layout.dbu)
strap_width = round(0.1 / layout.dbu)
rail_count = 0
strap_count = 0
for cell in layout.each_cell():
    if cell.child_instances() == 0:
        continue
    long_m1 = db.Region(cell.shapes(M1)).with_bbox_max(rail_length, None, False)
    m2 = db.Region(cell.shapes(METALS[2]))
    m2.merged_semantics = False
    rails = m2.with_bbox_max(rail_length, None, False).overlapping(long_m1)
    rail_count += rails.count()
    if not rails.is_empty():
        cell.shapes(METALS[2]).clear()
        cell.shapes(METALS[2]).insert(m2.not_interacting(rails))
    for level, target in STRAP.items():
        wires = db.Region(cell.shapes(METALS[level]))
        wires.merged_semantics = False
        straps = wires.with_bbox_min(strap_width, None, False)
        strap_count += straps.count()
        if not straps.is_empty():
            cell.shapes(target).insert(straps)
            cell.shapes(METALS[level]).clear()
            cell.shapes(METALS[level]).insert(wires.with_bbox_min(0, strap_width, False))
note("took out %d M2 rails and %d straps" % (rail_count, strap_count))

# Outlines as rings of a fixed width in pixels
box = top.dbbox()
pixel = box.width() / args.width
for cell in layout.each_cell():
    for source, target in RING.items():
        area = db.Region(cell.shapes(source))
        if not area.is_empty():
            width = round((1.5 if source == DIE else 1.0) * pixel / layout.dbu)
            cell.shapes(target).insert(area - area.sized(-width))

# Straps as hairlines along their centres
# Drawn at full width, the 5 um mesh of M8 and M9 would cover most of the top.
hairline = round(pixel / 3 / layout.dbu)
for cell in layout.each_cell():
    for level in args.straps:
        for shape in cell.shapes(STRAP[level]).each():
            strap = shape.bbox()
            centre = strap.center()
            if strap.width() > strap.height():
                line = db.Box(strap.left, centre.y - hairline // 2, strap.right, centre.y + hairline // 2)
            else:
                line = db.Box(centre.x - hairline // 2, strap.bottom, centre.x + hairline // 2, strap.top)
            cell.shapes(HAIRLINE[level]).insert(line)

# Routing density
# Signal wire area on M2 to M7 over tile area, summed over the layers, so 1.0 is a tile whose six
# layers are on average one sixth full.
class Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.values = []

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values.append((tile, value))


tiles = Tiles()
processor = db.TilingProcessor()
names = []
for level in (2, 3, 4, 5, 6, 7):
    processor.input("m%d" % level, layout, top.cell_index(), METALS[level])
    names.append("m%d.area(_tile.bbox)" % level)
processor.output("density", tiles)
processor.tile_size(args.tile, args.tile)
processor.frame = top.dbbox()
processor.threads = args.threads
processor.queue("_output(density, to_f(%s) / to_f(_tile.bbox.area))" % " + ".join(names))
processor.execute("routing density")
for box, value in tiles.values:
    steps = [step for step, floor in enumerate(DENSITY_STEPS) if value >= floor]
    if steps:
        top.shapes(DENSITY[steps[-1]]).insert(box)
if not tiles.values:
    sys.exit("layout_picture: no density tiles")
note("routing density on %d tiles, highest %.2f" % (len(tiles.values), max(value for box, value in tiles.values)))

# View
view = lay.LayoutView()
view.set_config("background-color", "#0e1116")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("drawing-workers", str(args.threads))
view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
view.max_hier()


def show(index, fill, frame=None, width=0, own_level=False):
    info = layout.get_info(index)
    properties = lay.LayerProperties()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    if own_level:
        properties.set_lower_hier_level(0, False, 0)
        properties.set_upper_hier_level(1, False, 0)
    view.insert_layer(view.end_layers(), properties)


# Layers, each drawn over the ones before
show(BOUNDARY, "#262c38")
ramp = ["#163845", "#1a4a5a", "#1f5e70", "#267386", "#30899b", "#3fa0b0", "#56b7c4", "#78cdd6"]
for index, colour in zip(DENSITY, ramp):
    show(index, colour)

# Power straps of the picture's own level only, since the partitions' grid would hatch over the top
strap_colours = {5: "#c070b0", 6: "#c070b0", 7: "#c070b0", 8: "#8c5282", 9: "#8c5282"}
for level in args.straps:
    show(HAIRLINE[level], strap_colours[level], own_level=True)
show(MACRO, "#5c5648", frame="#d8cfb8", width=3)
show(KEEPOUT, "#3a1c1c")
show(RING[KEEPOUT], "#d06040")
show(RING[FENCE], "#e8d060")
show(RING[DIE], "#ffffff")
view.update_content()

# Picture with a margin of three pixels, three times oversampled
box = top.dbbox()
box = box.enlarged(3 * pixel, 3 * pixel)
height = round(args.width * box.height() / box.width())
partial = args.png + ".part"
view.save_image_with_options(partial, args.width, height, 1, 3, 0, box, False)
if not os.path.isfile(partial) or os.path.getsize(partial) == 0:
    sys.exit("layout_picture: no picture written to %s" % partial)

# Generator and source in a text chunk after the header
with open(partial, "rb") as png:
    data = png.read()
if data[12:16] != b"IHDR":
    sys.exit("layout_picture: %s does not start with a PNG header" % partial)
body = b"Comment\0Written by scripts/layout_picture.py from " + args.gds.encode()
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
header = 8 + 25
with open(partial, "wb") as png:
    png.write(data[:header] + chunk + data[header:])
os.replace(partial, args.png)
note("wrote %s, %d x %d, %d bytes" % (args.png, args.width, height, os.path.getsize(args.png)))
