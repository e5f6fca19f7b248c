#!/usr/bin/env python3
"""March C- on all 48 macros of duddon_ldu, started and read through the TAP, in a gate simulation of its netlists."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

from check_common import ROOT, PLATFORM

TAG = "mbist-sim"
IDCODE = 0x1DD01001
LINKS = 8
MACROS = 6

# Clock-to-output delay of the sequential cells, so that flops behind a deeper clock buffer or an ICG never see
# data launched on the same edge in a zero-delay simulation
CLOCK_TO_Q_NS = 0.02

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", help="netlist (.v) or database (.odb) of duddon_ldu (default: newest view found)")
parser.add_argument("--link", help="netlist (.v) or database (.odb) of ldu_link (default: newest view found)")
parser.add_argument("--view", choices=["auto", "final", "placed", "synth"], default="auto",
                    help="view to look for when --top or --link is not given")
parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/mbist_sim"))
parser.add_argument("--fault", action="append",
                    help="LINK:MACRO:BIT:VALUE of a stuck read-data bit, one fault run each "
                         "(default 5:4:100:0 and 2:1:37:1)")
parser.add_argument("--no-fault", action="store_true", help="skip the fault runs")
parser.add_argument("--timeout-us", type=int, default=100, help="simulated time limit of a run")
parser.add_argument("--wall-timeout", type=int, default=7200, help="wall-clock limit of a run, seconds")
parser.add_argument("--record", help="also write the record to this file")
args = parser.parse_args()

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
record = []


def note(line):
    print("%s: %s" % (TAG, line))
    record.append(line)


def save_record():
    if args.record:
        with open(args.record, "w") as stream:
            stream.write("\n".join(record) + "\n")


def fail(message):
    note("FAIL " + message)
    save_record()
    sys.exit(1)


# Netlists: final, then the sign-off run's layout, then placed, then synthesized
def candidates(level):
    out = os.path.join(ROOT, "build", level, "out")
    views = {
        "final": [os.path.join(out, "final.v"), os.path.join(ROOT, "build/signoff", level, "layout/final.v"),
                  os.path.join(out, "final.odb")],
        "placed": [os.path.join(out, "placed.odb")],
        "synth": [os.path.join(out, "synth.v")],
    }
    if args.view != "auto":
        return views[args.view]
    return views["final"] + views["placed"] + views["synth"]


def pick(level, given):
    if given:
        if not os.path.isfile(given):
            fail("missing netlist %s for %s" % (given, level))
        return os.path.abspath(given)
    for path in candidates(level):
        if os.path.isfile(path):
            return path
    fail("no %s view of %s (looked for %s)" % (args.view, level, ", ".join(candidates(level))))


def describe(path):
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    shown = os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path
    return "%s (%s, %.1f MB)" % (shown, stamp, os.path.getsize(path) / 1e6)


def netlist_of(level, source):
    if source.endswith(".v"):
        return source
    netlist = os.path.join(work, level + ".v")
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, SCAN_DATABASE=source, SCAN_NETLIST=netlist)
    log = netlist + ".log"
    with open(log, "w") as stream:
        status = subprocess.call(["openroad", "-exit", "-no_splash", os.path.join(ROOT, "scripts/scan_netlist.tcl")],
                                 stdout=stream, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.isfile(netlist):
        fail("no netlist written from %s (log %s)" % (source, log))
    return netlist


sources = {level: pick(level, given) for level, given in (("duddon_ldu", args.top), ("ldu_link", args.link))}
netlists = {}
for level, source in sources.items():
    note("%-10s %s" % (level, describe(source)))
    netlists[level] = netlist_of(level, source)

# Cell models for every Vt flavour, from the kit's RVT models. Specify blocks go, and the delayed copies of the
# inputs that their timing checks would drive are tied to the inputs, because Icarus leaves them undriven.
model_files = sorted(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_*.v")))
if not model_files:
    fail("no cell models under %s/verilog/stdcell" % PLATFORM)
macro_models = [os.path.join(ROOT, "sim/models", name) for name in ("fakeram7_64x256.sv", "fakeregfile_64x64.sv")]
for path in macro_models:
    if not os.path.isfile(path):
        fail("missing macro model " + path)
own_models = sorted(glob.glob(os.path.join(ROOT, "sim/models/*.v")))
modules = set()
for path in macro_models + own_models:
    modules |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
parts = ["`timescale 1ns/10ps"]
primitives = set()
for path in model_files:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        if match.group(1) not in primitives:
            primitives.add(match.group(1))
            parts.append(match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        cell = match.group(1)
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.S | re.M)
        inputs = [name.strip() for line in re.findall(r"^\s*input\s+([^;]*);", body, re.M)
                  for name in line.split(",")]
        ties = "".join("\tassign delayed_%s = %s;\n" % (name, name) for name in inputs
                       if re.search(r"\bdelayed_%s\b" % name, body))
        body = body.replace("endmodule", ties + "endmodule")
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            body, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(%g) (\2, \3);" % CLOCK_TO_Q_NS,
                                  body, flags=re.M)
            if count != 1:
                fail("output buffer of %s not found in the kit's model" % cell)
        for flavour in ("R", "L", "SL"):
            name = "%s_ASAP7_75t_%s" % (cell, flavour)
            if name not in modules:
                modules.add(name)
                parts.append(body.replace(cell + "_ASAP7_75t_R", name, 1))
physical = open(os.path.join(PLATFORM, "verilog/stdcell/empty.v")).read()
for cell in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", physical, re.M):
    for flavour in ("R", "L", "SL"):
        name = "%s_ASAP7_75t_%s" % (cell, flavour)
        if name not in modules:
            modules.add(name)
            parts.append("module %s;\nendmodule" % name)
cells_path = os.path.join(work, "cells.v")
with open(cells_path, "w") as stream:
    stream.write("\n".join(parts) + "\n")

# Every instantiated cell must have a model
texts = {level: open(path).read() for level, path in netlists.items()}
for level, text in texts.items():
    if not re.search(r"^\s*module\s+%s\b" % level, text, re.M):
        fail("module %s not found in %s" % (level, netlists[level]))
used = set()
for text in texts.values():
    used |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
missing = sorted(used - modules - set(texts) - {"module"})
if missing:
    fail("no simulation model for %s" % ", ".join(missing))
if len(re.findall(r"^\s*ldu_link\s", texts["duddon_ldu"], re.M)) != LINKS:
    fail("the top netlist does not hold %d ldu_link instances" % LINKS)


# Fault: one read-data bit of one macro held at a value, forced on the net at the macro's output pin
def read_data_net(macro, bit):
    name = "g_elastic[%d].u_elastic.u_macro" % macro if macro < 4 else "g_bank[%d].u_bank.u_macro" % (macro - 4)
    match = re.search(r"^\s*(fakeregfile_64x64|fakeram7_64x256)\s+\\%s\s+\((.*?)\);" % re.escape(name),
                      texts["ldu_link"], re.S | re.M)
    if not match:
        fail("macro instance %s not found in %s" % (name, netlists["ldu_link"]))
    width = 64 if match.group(1) == "fakeregfile_64x64" else 256
    pin = re.search(r"\.(?:rdata_out|rd_out)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", match.group(2), re.S)
    if not pin or bit >= width:
        fail("read data of %s not found or bit %d out of range" % (name, bit))
    connection = pin.group(1)
    if connection.startswith("{"):
        nets = [net.strip() for net in connection[1:-1].split(",")]
        if len(nets) != width:
            fail("read data of %s has %d nets, expected %d" % (name, len(nets), width))
        net = nets[width - 1 - bit]
    else:
        net = "%s[%d]" % (connection.strip(), bit)
    if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", net):
        fail("read data bit %d of %s is tied to %s" % (bit, name, net))
    return name, net + (" " if net.startswith("\\") else "")


faults = []
if not args.no_fault:
    for text in args.fault or ["5:4:100:0", "2:1:37:1"]:
        try:
            fault = [int(field) for field in text.split(":")]
            assert len(fault) == 4 and fault[0] < LINKS and fault[1] < MACROS and fault[3] in (0, 1)
        except (ValueError, AssertionError):
            fail("--fault wants LINK:MACRO:BIT:VALUE, got %s" % text)
        link_instance = "\\g_link[%d].u_link " % fault[0]
        if link_instance not in texts["duddon_ldu"]:
            fail("instance %s not found in the top netlist" % link_instance.strip())
        _, net = read_data_net(fault[1], fault[2])
        faults.append(fault + ["dut.%s.%s" % (link_instance, net), net.strip()])
lines = ["// Stuck read-data bits of the fault runs, written by scripts/mbist_sim.py", "integer fault_index;", "",
         "initial", "  if ($value$plusargs(\"fault=%d\", fault_index))", "    case (fault_index)"]
for index, fault in enumerate(faults):
    lines.append("      %d: force %s= 1'b%d;" % (index, fault[4], fault[3]))
lines += ["      default: ;", "    endcase"]
with open(os.path.join(work, "mbist_fault.vh"), "w") as stream:
    stream.write("\n".join(lines) + "\n")

# Compile once, the faults sit behind a plusarg
bench = os.path.join(ROOT, "tb/mbist_tap_tb.v")
image = os.path.join(work, "mbist_tap_tb.vvp")
compile_log = os.path.join(work, "compile.log")
started = time.time()
compile_command = ["iverilog", "-g2012", "-DMBIST_FAULT", "-I", work, "-s", "mbist_tap_tb", "-o", image, bench,
                   cells_path, netlists["duddon_ldu"], netlists["ldu_link"]] + macro_models + own_models
with open(compile_log, "w") as stream:
    status = subprocess.call(compile_command, stdout=stream, stderr=subprocess.STDOUT)
if status != 0:
    sys.stdout.write("".join(open(compile_log).readlines()[-15:]))
    fail("compile error (log %s)" % compile_log)
compile_seconds = time.time() - started

# Runs side by side
runs = [("clean", [])] + [("fault%d" % index, ["+fault=%d" % index]) for index in range(len(faults))]
processes = []
started = time.time()
for name, plusargs in runs:
    log = os.path.join(work, name + ".log")
    stream = open(log, "w")
    processes.append((name, log, subprocess.Popen(["vvp", "-n", image, "+timeout_us=%d" % args.timeout_us] + plusargs,
                                                  stdout=stream, stderr=subprocess.STDOUT)))


def stop_runs(message):
    for _, _, process in processes:
        if process.poll() is None:
            process.kill()
    fail(message)


results = {}
for name, log, process in processes:
    try:
        status = process.wait(timeout=max(1, args.wall_timeout - (time.time() - started)))
    except subprocess.TimeoutExpired:
        stop_runs("%s run passed the wall-clock limit of %d s (log %s)" % (name, args.wall_timeout, log))
    seconds = time.time() - started
    output = open(log).read()
    if "mbist-tap: timeout" in output:
        stop_runs("%s run timed out after %d us simulated (log %s)" % (name, args.timeout_us, log))
    idcode = re.search(r"^mbist-tap: idcode ([0-9a-f]{8}) ", output, re.M)
    capture = re.search(r"^mbist-tap: ir capture ([01]{4})$", output, re.M)
    result = re.search(r"^mbist-tap: result busy ([01]) done ([01]) fail ([0-9a-f]{12}) polls (\d+) busy_polls (\d+) "
                       r"cycles (\d+)$", output, re.M)
    end = re.search(r"^mbist-tap: end at ([\d.]+) us, cycle (\d+)$", output, re.M)
    if status != 0 or not (idcode and capture and result and end):
        sys.stdout.write("".join(output.splitlines(True)[-10:]))
        stop_runs("%s run gave no readable result (log %s)" % (name, log))
    results[name] = {
        "idcode": int(idcode.group(1), 16), "capture": capture.group(1), "busy": int(result.group(1)),
        "done": int(result.group(2)), "fail": int(result.group(3), 16), "polls": int(result.group(4)),
        "busy_polls": int(result.group(5)), "cycles": int(result.group(6)), "simulated_us": float(end.group(1)),
        "total_cycles": int(end.group(2)), "seconds": seconds, "log": log}

# Judgement
note("compile %.0f s, cell models from %s with %g ns clock-to-output on sequential cells"
     % (compile_seconds, os.path.join(PLATFORM, "verilog/stdcell"), CLOCK_TO_Q_NS))
problems = []
for name, result in results.items():
    fault = faults[int(name[5:])] if name.startswith("fault") else None
    expected = 1 << (MACROS * fault[0] + fault[1]) if fault else 0
    if result["idcode"] != IDCODE:
        problems.append("%s: IDCODE %08x, expected %08x" % (name, result["idcode"], IDCODE))
    if result["capture"][-2:] != "01":
        problems.append("%s: IR capture %s, expected xx01" % (name, result["capture"]))
    if not result["busy_polls"]:
        problems.append("%s: busy never read as 1" % name)
    if result["done"] != 1 or result["busy"] != 0:
        problems.append("%s: done %d busy %d after %d polls" % (name, result["done"], result["busy"], result["polls"]))
    if result["fail"] != expected:
        bits = [bit for bit in range(48) if result["fail"] >> bit & 1]
        problems.append("%s: fail bits %s, expected %s" % (name, bits or "none",
                                                            [MACROS * fault[0] + fault[1]] if fault else "none"))
    if fault:
        label = "fault run, link %d macro %d read bit %d stuck at %d (%s), fail bit %d expected" % (
            fault[0], fault[1], fault[2], fault[3], fault[5], MACROS * fault[0] + fault[1])
    else:
        label = "clean run"
    note("%s: IDCODE %08x, done %d busy %d fail %012x, done read at poll %d (one per 55 TCK), %d clk_core cycles "
         "after start (busy in %d), %.2f us simulated, %.0f s"
         % (label, result["idcode"], result["done"], result["busy"], result["fail"], result["polls"], result["cycles"],
            result["busy_polls"], result["simulated_us"], result["seconds"]))
for problem in problems:
    note("FAIL " + problem)
note("FAIL" if problems else "PASS")
save_record()
sys.exit(1 if problems else 0)
