#!/usr/bin/env python3
"""Merges a hard block's GDS into the GDS of the level that places it, one definition a cell name."""
import argparse
import collections
import os
import sys
import tempfile

import klayout.db as db

TAG = "merge-gds"


def fail(message):
    print("%s: FAIL: %s" % (TAG, message))
    sys.exit(1)


def content(layout, cell):
    items = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer).to_s()
        for shape in cell.shapes(layer).each():
            items[(info, shape.to_s())] += 1
    for instance in cell.each_inst():
        items[("instance", layout.cell(instance.cell_index).name + " " + instance.cell_inst.to_s())] += 1
    return items


def read(path):
    if not os.path.isfile(path):
        fail("missing file " + path)
    layout = db.Layout()
    layout.read(path)
    return layout


parser = argparse.ArgumentParser()
parser.add_argument("top", help="GDS of the placing level, with the block's cell left empty")
parser.add_argument("block", help="GDS of the block")
parser.add_argument("output")
parser.add_argument("--report", required=True)
parser.add_argument("--library", nargs="*", default=[], help="the kit's GDS of the standard cells")
arguments = parser.parse_args()

top = read(arguments.top)
block = read(arguments.block)
if abs(top.dbu - block.dbu) > 1e-12:
    fail("database units differ: %g um in %s, %g um in %s" % (top.dbu, arguments.top, block.dbu, arguments.block))
if len(top.top_cells()) != 1 or len(block.top_cells()) != 1:
    fail("each GDS must have one top cell")
top_name = top.top_cell().name
block_name = block.top_cell().name
if not top.has_cell(block_name):
    fail("%s does not place %s" % (top_name, block_name))
slot = top.cell(block_name)
if not slot.is_empty() or slot.child_cells():
    fail("%s already holds a layout of %s" % (arguments.top, block_name))

library = {}
for path in arguments.library:
    kit = read(path)
    for cell in kit.each_cell():
        library[cell.name] = (os.path.basename(path), content(kit, cell))

# Sort the block's cells
# A cell that both levels hold is taken from the top when the two definitions agree. Via cells come from
# each level's own DEF via list, so a via of one name may differ between the levels, and the block's copy is
# then renamed. Any other difference stops the merge, as either choice would change one level's layout.
kept = []
renamed = []
added = []
from_library = []
conflicts = []
for cell in block.each_cell():
    if cell.cell_index() == block.top_cell().cell_index():
        continue
    if not top.has_cell(cell.name):
        if cell.name not in library:
            added.append(cell.name)
        elif library[cell.name][1] == content(block, cell):
            from_library.append(cell.name)
        else:
            conflicts.append(cell.name)
        continue
    if content(top, top.cell(cell.name)) == content(block, cell):
        kept.append(cell.name)
    elif cell.name.startswith("VIA_"):
        renamed.append(cell.name)
    else:
        conflicts.append(cell.name)

if conflicts:
    for name in sorted(conflicts):
        print("%s: cell %s of %s differs from the one in %s or the library"
              % (TAG, name, arguments.block, arguments.top))
    fail("%d cells defined differently at both levels" % len(conflicts))

new_names = {}
for name in renamed:
    new_name = "%s_%s" % (block_name, name)
    if top.has_cell(new_name) or block.has_cell(new_name):
        fail("cannot rename %s to %s, the name is taken" % (name, new_name))
    block.rename_cell(block.cell(name).cell_index(), new_name)
    new_names[name] = new_name

# Empty the block's copies of the kept cells
# The stream reader adds a cell's shapes to an existing cell of the same name, so an emptied copy leaves
# the top's definition as it is and the block's instances still bind to it.
counts_before = {name: sum(content(top, top.cell(name)).values()) for name in kept}
for name in kept:
    block.cell(name).clear()

with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(arguments.output))) as folder:
    copy = os.path.join(folder, "block.gds")
    block.write(copy)
    top.read(copy)

# Verify the result
changed = [name for name in kept if sum(content(top, top.cell(name)).values()) != counts_before[name]]
if changed:
    fail("the merge changed the top's cells " + " ".join(changed[:10]))
if top.cell(block_name).is_empty():
    fail("%s is still empty after the merge" % block_name)
if len(top.top_cells()) != 1:
    fail("the merge left %d top cells" % len(top.top_cells()))
top.write(arguments.output)

with open(arguments.report, "w") as stream:
    stream.write("%s from %s merged into %s from %s\n" % (block_name, arguments.block, top_name, arguments.top))
    stream.write("%-48s %s\n" % ("cell", "definition kept"))
    for name in sorted(kept):
        same = name in library and library[name][1] == content(top, top.cell(name))
        also = " and " + library[name][0] if same else ""
        stream.write("%-48s %s, identical in %s%s\n" % (name, top_name, block_name, also))
    for name in sorted(renamed):
        stream.write("%-48s both, %s's renamed to %s\n" % (name, block_name, new_names[name]))
    for name in sorted(from_library):
        stream.write("%-48s %s, identical in %s\n" % (name, block_name, library[name][0]))
    for name in sorted(added):
        stream.write("%-48s %s only\n" % (name, block_name))
print("%s: %s: %d cells of %s also in %s, %d kept from %s, %d of its via cells renamed, %d library cells and %d "
      "other cells taken from %s (report %s)" % (TAG, arguments.output, len(kept) + len(renamed), block_name,
                                               top_name, len(kept), top_name, len(renamed), len(from_library),
                                               len(added), block_name, arguments.report))
