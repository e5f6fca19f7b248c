#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched level, on its netlist with the kit's cell models."""
import argparse
import glob
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
MACRO_MODELS = [os.path.join(ROOT, "sim/models/fakeram7_64x256.sv"),
                os.path.join(ROOT, "sim/models/fakeregfile_64x64.sv")]
SHIFT_PERIOD_NS = 10
SETTINGS = {"scan_en": 1, "test_mode": 1, "rst_core_n": 1, "rst_ring_n": 1, "trst_n": 0}
CLOCKS = ["clk_core", "clk_ring", "tck"]

parser = argparse.ArgumentParser()
parser.add_argument("database", help="stitched database of the level")
parser.add_argument("--partition", help="stitched partition database, for a level that holds partitions")
parser.add_argument("--work", required=True, help="folder for netlists, testbench and logs")
parser.add_argument("--netlist", help="simulate this netlist of the level in place of one written from the database")
parser.add_argument("--skew", type=float, action="append",
                    help="clk_ring and tck edges after clk_core's, in ns (default 2 and -2, one run each)")
args = parser.parse_args()
skews = args.skew or [2.0, -2.0]

# The testbench changes scan_in 2.5 ns before and reads scan_out 1 ns before the clk_core edge
if any(abs(skew) > 2 for skew in skews):
    sys.exit("scan-sim: FAIL a skew beyond 2 ns overlaps the testbench's drive and strobe times")
os.makedirs(args.work, exist_ok=True)


def fail(text):
    print("scan-sim: FAIL " + text)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    if status != 0:
        os.system("tail -20 " + log)
        fail("%s failed, see %s" % (command[0], log))


# Chains as the database holds them
chains_json = os.path.join(args.work, "chains.json")
check = ["openroad", "-exit", "-no_splash", "-python", os.path.join(HERE, "scan_check.py"), args.database,
         "--json", chains_json]
if args.partition:
    check += ["--partition", args.partition]
run(check, os.path.join(args.work, "check.log"))
with open(chains_json) as stream:
    chains_info = json.load(stream)
level = chains_info["level"]
chains = chains_info["chains"]


# Netlists without physical-only cells
def write_netlist(database, netlist):
    environment = dict(os.environ, SCAN_DATABASE=database, SCAN_NETLIST=netlist)
    with open(netlist + ".log", "w") as stream:
        status = subprocess.call(["openroad", "-exit", "-no_splash", os.path.join(HERE, "scan_netlist.tcl")],
                                 stdout=stream, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.isfile(netlist):
        fail("no netlist from %s, see %s.log" % (database, netlist))


netlists = []
if args.netlist:
    netlists.append(args.netlist)
else:
    netlists.append(os.path.join(args.work, level + ".v"))
    write_netlist(args.database, netlists[-1])
if args.partition:
    netlists.append(os.path.join(args.work, "partition.v"))
    write_netlist(args.partition, netlists[-1])

# Cell models for every threshold flavour, from the kit's RVT models. Specify blocks go, and the delayed
# copies of the inputs that their timing checks would drive are tied to the inputs themselves, because
# Icarus leaves them undriven.
cells_path = os.path.join(args.work, "cells.v")
primitives = set()
parts = ["`timescale 1ns/10ps"]
model_files = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v")))
if not model_files:
    fail("no cell models in " + CELL_MODELS)
for path in model_files:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        if match.group(1) not in primitives:
            primitives.add(match.group(1))
            parts.append(match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.S | re.M)
        inputs = [name.strip() for line in re.findall(r"^\s*input\s+([^;]*);", body, re.M)
                  for name in line.split(",")]
        ties = "".join("\tassign delayed_%s = %s;\n" % (name, name) for name in inputs
                       if re.search(r"\bdelayed_%s\b" % name, body))
        body = body.replace("endmodule", ties + "endmodule")
        for flavour in ["R", "L", "SL"]:
            parts.append(body.replace(match.group(1) + "_ASAP7_75t_R", match.group(1) + "_ASAP7_75t_" + flavour, 1))
with open(cells_path, "w") as stream:
    stream.write("\n".join(parts) + "\n")

# Ports of the level
module = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % re.escape(level),
                   open(netlists[0]).read(), re.S | re.M)
if not module:
    fail("module %s not found in %s" % (level, netlists[0]))
ports = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                             module.group(1), re.M):
    for name in names.split(","):
        ports[name.strip()] = (direction, int(msb) + 1 if msb else 0)
for name in ["scan_in", "scan_out"] + list(SETTINGS)[:2]:
    if name not in ports:
        fail("%s has no port %s" % (level, name))

# Stimulus: chain k gets 0011 shifted by k, for as many bits as the longest chain, then a single one at
# position k after it, so that a swapped, short or long chain shows
longest = max(chain["flops"] for chain in chains)
fill = longest
total_cycles = fill + len(chains) + 16 + longest
lines = ["`timescale 1ns/10ps", "module scan_tb;"]
for name, (direction, width) in sorted(ports.items()):
    kind = "logic" if direction == "input" else "wire"
    lines.append("  %s %s%s;" % (kind, "[%d:0] " % (width - 1) if width else "", name))
lines.append("  %s dut (%s);" % (level, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
lines += [
    "  real skew;",
    "  int errors [%d];" % len(chains),
    "  int checked [%d];" % len(chains),
    "  function automatic bit pattern(int chain, int cycle);",
    "    if (cycle < %d) return ((cycle + chain) %% 4) >= 2;" % fill,
    "    return cycle - %d == chain + 8;" % fill,
    "  endfunction",
    "  int lengths [%d] = '{%s};" % (len(chains), ", ".join(str(chain["flops"]) for chain in chains)),
    "  bit inverted [%d] = '{%s};" % (len(chains), ", ".join(str(int(chain["inverted"])) for chain in chains)),
    "  int indices [%d] = '{%s};" % (len(chains), ", ".join(str(chain["chain"]) for chain in chains)),
    "  initial begin",
    "    if (!$value$plusargs(\"skew=%f\", skew)) skew = 0;",
]
for name, (direction, width) in sorted(ports.items()):
    if direction == "input" and name not in CLOCKS and name != "scan_in":
        lines.append("    %s = %s;" % (name, SETTINGS.get(name, 0)))
clocks = [name for name in CLOCKS if name in ports]
for name in clocks:
    lines.append("    %s = 0;" % name)
lines += [
    "    scan_in = 0;",
    "  end",
    "",
    "  // Shift clocks, clk_core rising at multiples of the period and the others skewed against it",
    "  initial begin",
    "    #%g;" % SHIFT_PERIOD_NS,
    "    forever begin",
    "      clk_core = 1;",
    "      #%g clk_core = 0;" % (SHIFT_PERIOD_NS / 2),
    "      #%g;" % (SHIFT_PERIOD_NS / 2),
    "    end",
    "  end",
]
for name in clocks[1:]:
    lines += [
        "  initial begin",
        "    #(%g + skew);" % SHIFT_PERIOD_NS,
        "    forever begin",
        "      %s = 1;" % name,
        "      #%g %s = 0;" % (SHIFT_PERIOD_NS / 2, name),
        "      #%g;" % (SHIFT_PERIOD_NS / 2),
        "    end",
        "  end",
    ]
lines += [
    "",
    "  // Bit n enters before rising edge n + 1; scan_out is read once every falling edge has passed",
    "  initial begin",
    "    #1;",
    "    for (int cycle = 0; cycle < %d; cycle++) begin" % total_cycles,
    "      #6.5;",
    "      for (int k = 0; k < %d; k++) scan_in[indices[k]] = pattern(k, cycle);" % len(chains),
    "      #1.5;",
    "      for (int k = 0; k < %d; k++) begin" % len(chains),
    "        if (cycle >= lengths[k] && cycle - lengths[k] < %d) begin" % (fill + len(chains) + 16),
    "          checked[k]++;",
    "          if (scan_out[indices[k]] !== (pattern(k, cycle - lengths[k]) ^ inverted[k])) begin",
    "            if (errors[k] < 3)",
    "              $display(\"scan-sim: chain %0d cycle %0d scan_out %b, expected %b\", indices[k], cycle,",
    "                       scan_out[indices[k]], pattern(k, cycle - lengths[k]) ^ inverted[k]);",
    "            errors[k]++;",
    "          end",
    "        end",
    "      end",
    "      #2;",
    "    end",
    "    for (int k = 0; k < %d; k++)" % len(chains),
    "      $display(\"scan-sim: chain %0d length %0d %0s, %0d bits checked, %0d wrong\", indices[k], lengths[k],",
    "               inverted[k] ? \"inverting\" : \"not inverting\", checked[k], errors[k]);",
    "    $display(\"scan-sim: end of shift, skew %0.1f ns\", skew);",
    "    $finish;",
    "  end",
    "endmodule",
]
testbench = os.path.join(args.work, "scan_tb.sv")
with open(testbench, "w") as stream:
    stream.write("\n".join(lines) + "\n")

# Compile and run
image = os.path.join(args.work, "scan_tb.vvp")
run(["iverilog", "-g2012", "-o", image, testbench, cells_path] + netlists + MACRO_MODELS,
    os.path.join(args.work, "compile.log"))
# One run a skew, side by side
runs = []
for skew in skews:
    log = os.path.join(args.work, "shift_%+g.log" % skew)
    stream = open(log, "w")
    runs.append((skew, log, subprocess.Popen(["vvp", "-n", image, "+skew=%g" % skew],
                                             stdout=stream, stderr=subprocess.STDOUT)))
failed = False
for skew, log, process in runs:
    status = process.wait()
    output = open(log).read()
    results = re.findall(r"scan-sim: chain (\d+) length (\d+) .*?, (\d+) bits checked, (\d+) wrong", output)
    if status != 0 or len(results) != len(chains) or "end of shift" not in output:
        fail("the simulation did not finish, see " + log)
    wrong = [(int(chain), int(count)) for chain, _, checked, count in results if int(count) or not int(checked)]
    print("scan-sim %s: skew %+g ns, %d chains of %d to %d flops, %d cycles, %s" % (
        level, skew, len(results), min(int(r[1]) for r in results), max(int(r[1]) for r in results),
        total_cycles, "every bit as expected" if not wrong else "%d chains wrong" % len(wrong)))
    for line in re.findall(r"^scan-sim: chain \d+ cycle .*$", output, re.M)[:12]:
        print("  " + line)
    failed |= bool(wrong)

print("scan-sim %s: %s" % (level, "FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
