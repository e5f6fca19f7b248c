#!/usr/bin/env python3
"""Four-state reset simulation of duddon_ldu in Icarus Verilog."""
import argparse
import glob
import json
import os
import re

from check_common import ROOT, PLATFORM, fail, need, run

TAG = "fourstate-sim"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", action="store_true", help="simulate the netlists instead of the RTL")
parser.add_argument("--top-netlist", default="build/duddon_ldu/out/synth.v")
parser.add_argument("--link-netlist", default="build/ldu_link/out/synth.v")
parser.add_argument("--root", default=ROOT, help="tree that holds designs/, rtl/ and sim/models/")
parser.add_argument("--work", help="output folder (default build/checks/fourstate_VIEW)")
parser.add_argument("--run-ns", type=int, default=2000)
args = parser.parse_args()

view = "netlist" if args.netlist else "rtl"
work = os.path.abspath(args.work or os.path.join(ROOT, "build/checks/fourstate_" + view))
os.makedirs(work, exist_ok=True)
bench = os.path.join(ROOT, "tb/fourstate_tb.v")
macro_models = sorted(glob.glob(os.path.join(args.root, "sim/models/*.sv")))
if not macro_models:
    fail(TAG, "no macro models in %s/sim/models" % args.root)

# RTL as the design lists it
if view == "rtl":
    design = os.path.join(args.root, "designs/duddon_ldu.json")
    need(TAG, design)
    sources = [os.path.join(args.root, name) for name in json.load(open(design))["files"]]
    need(TAG, *sources)
    defines = []
    print("%s: view RTL, %d files from %s" % (TAG, len(sources), design))

# Netlists with cell models for every Vt flavour, made at run time from the kit's RVT models
else:
    netlists = [os.path.abspath(os.path.join(ROOT, path)) for path in (args.top_netlist, args.link_netlist)]
    need(TAG, *netlists)
    cells = os.path.join(work, "cells.v")
    parts = []
    primitives = set()
    model_files = sorted(glob.glob(PLATFORM + "/verilog/stdcell/asap7sc7p5t_*.v"))
    if not model_files:
        fail(TAG, "no cell models under %s/verilog/stdcell" % PLATFORM)
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            if match.group(1) not in primitives:
                primitives.add(match.group(1))
                parts.append(match.group(0))
        for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            for flavour in ("R", "L", "SL"):
                parts.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, match.group(0), count=1))
    physical = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
    for name in physical:
        for flavour in ("R", "L", "SL"):
            parts.append("module %s_ASAP7_75t_%s;\nendmodule" % (name, flavour))
    with open(cells, "w") as stream:
        stream.write("`timescale 1ns/10ps\n" + "\n".join(parts) + "\n")
    sources = [cells] + netlists
    defines = ["-DNETLIST"]
    print("%s: view netlist, %s" % (TAG, " + ".join(netlists)))

# Compile and run
image = os.path.join(work, "fourstate.vvp")
run(TAG, ["iverilog", "-g2012"] + defines + ["-s", "fourstate_tb", "-o", image, bench] + sources + macro_models,
    os.path.join(work, "compile.log"))
output = run(TAG, ["vvp", "-n", image, "+run_ns=%d" % args.run_ns], os.path.join(work, "sim.log"))

# Every report line must parse
unknown = []
done = None
for line in output.splitlines():
    if not line.startswith("fourstate:"):
        continue
    match = re.fullmatch(r"fourstate: unknown (\w+) (\S+) at (\d+)", line)
    if match:
        unknown.append(match.groups())
        print("%s: %s is unknown (%s) from %.3f ns" % (TAG, match[1], match[2], int(match[3]) / 1000))
        continue
    match = re.fullmatch(r"fourstate: mbist_running at (\d+)", line)
    if match:
        unknown.append(("mbist", "1", match[1]))
        print("%s: MBIST runs at %.3f ns with the TAP in reset" % (TAG, int(match[1]) / 1000))
        continue
    match = re.fullmatch(r"fourstate: done samples=(\d+) unknown=(\d+) lane_tx_active=(\d+)", line)
    if match:
        done = (int(match[1]), int(match[2]), int(match[3]))
        continue
    fail(TAG, "unreadable report line: " + line)
if done is None:
    fail(TAG, "the simulation ended without its summary (log %s)" % os.path.join(work, "sim.log"))
if done[0] < args.run_ns // 2:
    fail(TAG, "only %d samples taken" % done[0])
if done[1] and not unknown:
    fail(TAG, "%d unknown samples but no signal named" % done[1])

print("%s: %d clk_core samples after reset, trst_n X to 0 at time 0 with TCK parked, %d unknown, "
      "lane_tx_valid high in %d" % (TAG, done[0], done[1], done[2]))
if unknown:
    fail(TAG, "%d control outputs unknown after reset (%s)" % (len(unknown), view))
print("%s: PASS (%s%s)" % (TAG, view, ", MBIST busy probed on the RTL only" if args.netlist else ", MBIST stayed idle"))
