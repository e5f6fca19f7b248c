#!/usr/bin/env python3
"""Checks that a GDS defines each cell once, holds library cells exactly as the kit draws them and holds no
other shape or instance twice in one cell."""
import argparse
import collections
import os
import struct
import sys

import klayout.db as db

TAG = "gds-check"
ENDLIB = 0x04
STRNAME = 0x06
SHOWN = 12
# The detailed router writes some patch rectangles twice into its DEF (96 of 355 thousand shapes in
# ldu_link), so a design cell may repeat a few shapes. A cell merged twice repeats half of them.
DESIGN_REPEAT_SHARE = 0.01


def structure_names(path):
    data = open(path, "rb").read()
    names = collections.Counter()
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            raise ValueError("record of length %d at byte %d" % (length, offset))
        if kind == STRNAME:
            names[data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")] += 1
        elif kind == ENDLIB:
            ended = True
            break
        offset += length
    if not ended:
        raise ValueError("no end of library record")
    return names


def shape_key(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + shape.polygon.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    if shape.is_text():
        return "text " + shape.text.to_s()
    return "other " + shape.to_s()


def content(layout, cell):
    items = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer).to_s()
        for shape in cell.shapes(layer).each():
            items[(info, shape_key(shape))] += 1
    for instance in cell.each_inst():
        items[("instance", layout.cell(instance.cell_index).name + " " + instance.cell_inst.to_s())] += 1
    return items


def read_library(paths):
    library = db.Layout()
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        library.read(path)
    return library, {cell.name: content(library, cell) for cell in library.each_cell()}


def check(path, library_dbu, library_cells):
    problems = []
    if not os.path.isfile(path):
        return ["missing file %s" % path]
    try:
        names = structure_names(path)
    except (ValueError, struct.error) as error:
        return ["%s is not a readable GDS stream: %s" % (path, error)]
    if not names:
        return ["%s defines no cell" % path]
    twice = sorted(name for name, count in names.items() if count > 1)
    for name in twice[:SHOWN]:
        problems.append("cell %s is defined %d times" % (name, names[name]))
    if len(twice) > SHOWN:
        problems.append("%d more cells are defined more than once" % (len(twice) - SHOWN))
    if twice:
        return ["%s: %d cells defined more than once" % (path, len(twice))] + problems

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return ["%s cannot be read: %s" % (path, error)]
    if library_cells and abs(layout.dbu - library_dbu) > 1e-12:
        return ["%s has a database unit of %g um, the library %g um" % (path, layout.dbu, library_dbu)]
    doubled = []
    shapes = 0
    library_matched = 0
    design_repeats = 0
    for cell in layout.each_cell():
        items = content(layout, cell)
        shapes += sum(items.values())
        if cell.name in library_cells:
            if items != library_cells[cell.name]:
                extra = sum((items - library_cells[cell.name]).values())
                lacking = sum((library_cells[cell.name] - items).values())
                doubled.append((cell.name, "differs from the library cell by %d extra and %d missing items"
                                % (extra, lacking)))
            else:
                library_matched += 1
            continue
        repeats = sum(count - 1 for key, count in items.items() if key[0] != "instance")
        placements = sum(count - 1 for key, count in items.items() if key[0] == "instance")
        if placements:
            doubled.append((cell.name, "places %d instances a second time" % placements))
        if cell.child_cells() and repeats <= DESIGN_REPEAT_SHARE * sum(items.values()):
            design_repeats += repeats
        elif repeats:
            doubled.append((cell.name, "holds %d shapes a second time" % repeats))
    for name, message in doubled[:SHOWN]:
        problems.append("cell %s %s" % (name, message))
    if len(doubled) > SHOWN:
        problems.append("%d more cells with repeated or changed shapes" % (len(doubled) - SHOWN))
    if problems:
        problems.insert(0, "%s: %d cells with repeated or changed shapes" % (path, len(doubled)))
    else:
        print("%s: %s: %d cells (%d as in the library), %d shapes, each cell defined once, "
              "%d routing shapes repeated" % (TAG, path, layout.cells(), library_matched, shapes, design_repeats))
    return problems


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="+")
parser.add_argument("--library", nargs="+", required=True, help="the kit's GDS of the standard cells")
arguments = parser.parse_args()

# The kit draws some cells with a shape twice, so a library cell is compared with the kit's definition
# instead of being searched for repeats.
try:
    library, library_cells = read_library(arguments.library)
except (FileNotFoundError, RuntimeError) as error:
    print("%s: cannot read the library: %s" % (TAG, error))
    print("%s: FAIL" % TAG)
    sys.exit(1)

failures = []
for path in arguments.gds:
    failures += check(path, library.dbu, library_cells)
for line in failures:
    print("%s: %s" % (TAG, line))
print("%s: %s" % (TAG, "FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
