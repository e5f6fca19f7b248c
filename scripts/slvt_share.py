#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one level or of the assembled design."""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

TAG = "slvt-share"
LIMIT_PCT = 32.0
CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

# Inside openroad: print the masters of a database, one instance a line
try:
    import odb
except ImportError:
    odb = None
if odb is not None and len(sys.argv) == 3 and sys.argv[1] == "--dump":
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    block = database.getChip().getBlock()
    print("module", block.getName())
    for inst in block.getInsts():
        print("cell", inst.getMaster().getName())
    sys.exit(0)


def fail(message):
    print("%s: FAIL: %s" % (TAG, message))
    sys.exit(1)


def read_netlist(path, modules):
    text = open(path).read()
    found = re.findall(r"^module\s+(\\\S+|\w+)(.*?)^endmodule", text, re.S | re.M)
    if not found:
        fail("no module in " + path)
    for name, body in found:
        masters = re.findall(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", body, re.S | re.M)
        modules[name] = collections.Counter(master for master, _ in masters
                                            if master not in ("module", "assign", "always", "initial"))


def read_database(path, modules):
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "masters.txt")
        with open(dump, "w") as stream:
            status = subprocess.call(["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
                                      "--dump", path], stdout=stream, stderr=subprocess.STDOUT)
        lines = open(dump).read().splitlines()
    names = [line.split()[1] for line in lines if line.startswith("module ")]
    if status != 0 or len(names) != 1:
        fail("openroad could not read %s: %s" % (path, " ".join(lines[-3:])))
    modules[names[0]] = collections.Counter(line.split()[1] for line in lines if line.startswith("cell "))


def flatten(name, modules, depth=0):
    if depth > 20:
        fail("instance loop at " + name)
    total = collections.Counter()
    for master, count in modules[name].items():
        if master in modules:
            for inner, number in flatten(master, modules, depth + 1).items():
                total[inner] += number * count
        else:
            total[master] += count
    return total


def shares(counter):
    cells = {master: count for master, count in counter.items() if CELL.match(master) and not PHYSICAL.match(master)}
    flavours = collections.Counter()
    for master, count in cells.items():
        flavours[CELL.match(master).group(1)] += count
    total = sum(flavours.values())
    return total, flavours, 100.0 * flavours["SL"] / total if total else 0.0


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("inputs", nargs="+", help="netlists (.v) or databases (.odb), top level first")
args = parser.parse_args()

modules = {}
for path in args.inputs:
    if not os.path.isfile(path):
        fail("missing input " + path)
    if path.endswith(".odb"):
        read_database(path, modules)
    else:
        read_netlist(path, modules)

# Cells of every level, then the design with each partition counted once per copy
instantiated = {master for counter in modules.values() for master in counter}
roots = [name for name in modules if name not in instantiated]
if len(roots) != 1:
    fail("expected one top module, found %s" % (", ".join(roots) or "none"))
print("%-12s %8s %8s %8s %8s %7s" % ("level", "cells", "LVT", "RVT", "SLVT", "SLVT %"))
for name in modules:
    total, flavours, share = shares(modules[name])
    if total:
        print("%-12s %8d %8d %8d %8d %7.1f" % (name, total, flavours["L"], flavours["R"], flavours["SL"], share))
total, flavours, share = shares(flatten(roots[0], modules))
if total == 0:
    fail("no standard cells found in " + " ".join(args.inputs))
if len(modules) > 1:
    print("%-12s %8d %8d %8d %8d %7.1f" % ("assembled", total, flavours["L"], flavours["R"], flavours["SL"], share))

unresolved = sorted(master for master in flatten(roots[0], modules)
                    if not CELL.match(master) and not master.startswith("fake"))
if unresolved:
    fail("instances of unknown masters: " + ", ".join(unresolved[:10]))
if share > LIMIT_PCT:
    fail("SLVT is %.1f%% of %d standard cells, above the specification's %.0f%%" % (share, total, LIMIT_PCT))
print("%s: PASS, SLVT %.1f%% of %d standard cells (limit %.0f%%)" % (TAG, share, total, LIMIT_PCT))
