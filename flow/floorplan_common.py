"""Floorplan functions common to both levels (run in openroad -python)."""
import math
import os
import re
import sys
from collections import deque

from openroad import Design, Tech

# ASAP7 grid: sites 0.054 x 0.270, M4 and M5 tracks 0.048 from 0.012.
# A macro origin on a multiple of 2.16 in y is on a row boundary and puts its M4 pins on track.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
MACRO_Y_GRID = 2.16
MARGIN = 1.08


_sessions = []


def load(odb_path):
    """Database and block of an .odb file, with the design kept alive for the script's run."""
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    _sessions.append((tech, design))
    return design, design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def on_track(value):
    """Nearest M4/M5 track coordinate."""
    return round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH + TRACK_OFFSET


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def cell_areas(block, db):
    """Standard-cell and macro area in um2. Flops count at the size of their scan twin, since the
    swap follows the floorplan and the outline must hold it."""
    cell_area = 0.0
    macro_area = 0.0
    scan_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
            continue
        match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", master.getName())
        if match:
            name = "SDF%sx%s_%s" % match.groups()
            if name not in scan_masters:
                scan_masters[name] = db.findMaster(name)
            if scan_masters[name] is not None:
                master = scan_masters[name]
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return cell_area, macro_area


def outline(area, aspect):
    """Core width and height (um) for an area at height:width = aspect."""
    width = snap_up(math.sqrt(area / aspect), 0.432)
    height = snap_up(area / width, MACRO_Y_GRID)
    return width, height


def fanout_macros(block, bterm_names, masters, depth=16):
    """For each port, the first macro of the given masters reached forward through the netlist,
    with the number of ports that reach each one first."""
    votes = {}
    for name in bterm_names:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            continue
        queue = deque([(bterm.getNet(), 0)])
        seen = set()
        while queue:
            net, level = queue.popleft()
            found = None
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName() in masters:
                    found = inst.getName()
                    break
                if inst.getName() in seen or level >= depth:
                    continue
                seen.add(inst.getName())
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        queue.append((out.getNet(), level + 1))
            if found:
                votes[found] = votes.get(found, 0) + 1
                break
    return votes


class Script:
    """Collects Tcl commands for the flow's hooks."""

    def __init__(self):
        self.lines = []

    def add(self, line):
        self.lines.append(line)

    def write(self, path):
        with open(path, "w") as out:
            out.write("# Written by %s; do not edit\n" % os.path.relpath(sys.argv[0]))
            out.write("\n".join(self.lines) + "\n")


def bus_key(name):
    """Sort key that keeps bus bits in index order."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def spread(names, start, end):
    """Places names evenly on tracks between start and end (um), in order; at least two tracks apart."""
    count = len(names)
    if count == 0:
        return {}
    pitch = max(2 * TRACK_PITCH, snap_down((end - start) / count, TRACK_PITCH))
    span = pitch * (count - 1)
    first = on_track(start + ((end - start) - span) / 2)
    if first < start - 1e-6 or first + span > end + 1e-6:
        raise SystemExit("%d pins do not fit between %.3f and %.3f um" % (count, start, end))
    return {name: round(first + index * pitch, 3) for index, name in enumerate(names)}
