#!/usr/bin/env python3
"""Scan shift and one capture cycle through every chain of a stitched level, on its netlist with the kit's
cell models."""
import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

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
parser.add_argument("--seed", type=int, default=1, help="seed of the pseudo-random pattern loaded for capture")
parser.add_argument("--inject-mismatch", action="store_true",
                    help="flip the expected value of the first known capture bit, so that the capture check must fail")
parser.add_argument("--trace-cells", metavar="FILE",
                    help="under openroad -python: write every chain's scan flops in shift order to FILE and stop")
args = parser.parse_args()


# Chain order with the inversion from each flop to scan_out, for the capture check
def trace_cells(path):
    sys.path.insert(0, HERE)
    import scan_chains

    def inversion(net):
        sinks = scan_chains.scan_sinks(net)
        if len(sinks) != 1:
            sys.exit("scan-sim: %d scan loads on net %s" % (len(sinks), net.getName() if net else "(none)"))
        return sinks[0][2]

    def elements(chain, prefix):
        found = []
        for kind, name, domain, inst in chain.elements:
            output = inst.findITerm("QN" if kind == "flop" else "Q")
            found.append({"kind": kind, "path": prefix + [name], "domain": domain,
                          "master": inst.getMaster().getName(), "hop": inversion(output.getNet())})
        return found

    block = scan_chains.read(args.database)
    chains, errors, _ = scan_chains.level_chains(block, None)
    partition_chains = {}
    if args.partition:
        found, partition_errors, _ = scan_chains.level_chains(scan_chains.read(args.partition), None)
        errors += partition_errors
        partition_chains = {chain.index: chain for chain in found}
    if errors:
        sys.exit("scan-sim: the chains do not trace, first of %d errors: %s" % (len(errors), errors[0]))

    records = []
    for chain in chains:
        cells = elements(chain, [])
        parity = 0
        if chain.end[0] == "partition":
            inst = chain.end[1].getInst()
            index = int(chain.end[1].getMTerm().getName()[len("scan_in["):-1])
            if index not in partition_chains:
                sys.exit("scan-sim: chain %d enters a partition chain %d that does not trace" % (chain.index, index))
            cells += elements(partition_chains[index], [scan_chains.name_of(inst)])
            parity = inversion(inst.findITerm("scan_out[%d]" % index).getNet())
        for cell in reversed(cells):
            parity ^= cell["hop"]
            if cell["kind"] == "flop":
                parity ^= 1
                cell["parity"] = parity
        start = block.findBTerm("scan_in[%d]" % chain.index)
        records.append({"chain": chain.index, "inverted": bool(inversion(start.getNet()) ^ parity),
                        "flops": [[cell["path"], cell["domain"], cell["master"], cell["parity"]]
                                  for cell in cells if cell["kind"] == "flop"]})
    with open(path, "w") as stream:
        json.dump({"chains": records}, stream)


if args.trace_cells:
    trace_cells(args.trace_cells)
    sys.exit(0)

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

# Scan flops of each chain in shift order, which must agree with the check's lengths and inversions
cells_json = os.path.join(args.work, "cells.json")
trace = ["openroad", "-exit", "-no_splash", "-python", os.path.abspath(__file__), args.database,
         "--work", args.work, "--trace-cells", cells_json]
if args.partition:
    trace += ["--partition", args.partition]
run(trace, os.path.join(args.work, "trace.log"))
with open(cells_json) as stream:
    traced = {record["chain"]: record for record in json.load(stream)["chains"]}
for chain in chains:
    record = traced.get(chain["chain"])
    if record is None or len(record["flops"]) != chain["flops"] or record["inverted"] != chain["inverted"]:
        fail("chain %d traces differently for capture than in the chain check" % chain["chain"])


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

# Ports and instances of the netlists
instances = {}
for netlist in netlists:
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", open(netlist).read(), re.S | re.M):
        instances[match.group(1)] = {
            name.lstrip("\\"): cell for cell, name in
            re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", match.group(2), re.M)}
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
clocks = [name for name in CLOCKS if name in ports]

# Stimulus: chain k gets 0011 shifted by k, for as many bits as the longest chain, then a single one at
# position k after it, so that a swapped, short or long chain shows. The last longest cycles, which the
# shift check never reads back, load the capture pattern.
longest = max(chain["flops"] for chain in chains)
fill = longest
total_cycles = fill + len(chains) + 16 + longest
load_start = total_cycles - longest
capture_cycles = 3 + longest
generator = random.Random(args.seed)
load_path = os.path.join(args.work, "load.mem")
with open(load_path, "w") as stream:
    stream.write("".join("%d\n" % generator.getrandbits(1) for _ in range(len(chains) * longest)))

# Capture: every scan flop's data, state and clock pin by hierarchical name, grouped by capture edge
offsets = []
parity_bits = []
domains = {}
cell_names = []
for chain in chains:
    offsets.append(len(parity_bits))
    names = []
    for path, domain, master, parity in traced[chain["chain"]]["flops"]:
        module_name = level
        for part in path[:-1]:
            module_name = instances.get(module_name, {}).get(part)
        cell = instances.get(module_name, {}).get(path[-1])
        if cell is None or not cell.startswith("SDF"):
            fail("scan flop %s of chain %d is not in the netlist" % ("/".join(path), chain["chain"]))
        source, _, edge = domain.partition(" ")
        if source not in clocks:
            fail("scan flop %s is clocked from %s, not from a clock port" % ("/".join(path), source))
        reference = "dut." + ".".join("\\%s " % part for part in path)
        domains.setdefault((source, edge == "falling"), []).append(
            (len(parity_bits), reference, master.startswith("SDFL")))
        parity_bits.append(parity)
        names.append("/".join(path))
    cell_names.append(names)
parity_path = os.path.join(args.work, "parity.mem")
with open(parity_path, "w") as stream:
    stream.write("".join("%d\n" % bit for bit in parity_bits))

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
    "",
    "  // Capture",
    "  int offsets [%d] = '{%s};" % (len(chains), ", ".join(map(str, offsets))),
    "  logic load [%d];" % (len(chains) * longest),
    "  logic parity [%d];" % len(parity_bits),
    "  logic captured [%d];" % len(parity_bits),
    "  logic held [%d];" % len(parity_bits),
    "  logic pulsed [%d];" % len(parity_bits),
    "  int compared [%d];" % len(chains),
    "  int wrong [%d];" % len(chains),
    "  int unknown [%d];" % len(chains),
    "  int kept [%d];" % len(chains),
    "  int changed [%d];" % len(chains),
    "  bit pulses = 1;",
    "  bit injected = 0;",
    "  real base;",
    "  int position;",
    "  logic expected_bit;",
    "",
    "  task automatic wait_until(real moment);",
    "    if (moment > $realtime) #(moment - $realtime);",
    "  endtask",
    "",
    "  // A flop whose clock gate stayed closed keeps the bit it was loaded with",
    "  function automatic logic expected(int n);",
    "    if (pulsed[n] === 1'b1) return captured[n] ^ parity[n];",
    "    if (pulsed[n] === 1'b0) return held[n] ^ parity[n];",
    "    return 1'bx;",
    "  endfunction",
]
for number, ((source, falling), flops) in enumerate(sorted(domains.items())):
    lines.append("  task sample_before_%d;" % number)
    for index, reference, low in flops:
        lines.append("    captured[%d] = %s.D;" % (index, reference))
        lines.append("    held[%d] = ~%s.QN;" % (index, reference))
    lines += ["  endtask", "  task sample_after_%d;" % number]
    for index, reference, low in flops:
        lines.append("    pulsed[%d] = %s%s.CLK;" % (index, "~" if low else "", reference))
    lines.append("  endtask")
lines += [
    "",
    "  initial begin",
    "    if (!$value$plusargs(\"skew=%f\", skew)) skew = 0;",
    "    $readmemb(\"%s\", load);" % load_path,
    "    $readmemb(\"%s\", parity);" % parity_path,
]
for name, (direction, width) in sorted(ports.items()):
    if direction == "input" and name not in CLOCKS and name != "scan_in":
        lines.append("    %s = %s;" % (name, SETTINGS.get(name, 0)))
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
    "      clk_core = pulses;",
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
        "      %s = pulses;" % name,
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
    "      for (int k = 0; k < %d; k++)" % len(chains),
    "        scan_in[indices[k]] = cycle < %d ? pattern(k, cycle) : load[k * %d + cycle - %d];" % (
        load_start, longest, load_start),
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
    "",
    "    // Capture: the clocks stop for a cycle on either side of their one pulse, and scan_en changes only",
    "    // there. Each flop's data is sampled just before its own clock edge, so that a crossing from the",
    "    // skewed domain is judged at the time that flop sees it.",
    "    base = $realtime - 1;",
    "    wait_until(base + 7.5);",
    "    pulses = 0;",
    "    wait_until(base + 12.5);",
    "    scan_en = 0;",
    "    wait_until(base + 17.5);",
    "    pulses = 1;",
    "    fork",
]
for number, ((source, falling), flops) in enumerate(sorted(domains.items())):
    edge = "%s%s" % ("" if source == "clk_core" else " + skew", " + %g" % (SHIFT_PERIOD_NS / 2) if falling else "")
    lines += [
        "      begin",
        "        wait_until(base + %g%s);" % (2 * SHIFT_PERIOD_NS - 0.5, edge),
        "        sample_before_%d;" % number,
        "        wait_until(base + %g%s);" % (2 * SHIFT_PERIOD_NS + 0.5, edge),
        "        sample_after_%d;" % number,
        "      end",
    ]
lines += [
    "    join",
    "    wait_until(base + 27.5);",
    "    pulses = 0;",
    "    wait_until(base + 32.5);",
    "    scan_en = 1;",
    "    wait_until(base + 37.5);",
    "    pulses = 1;",
    "    scan_in = 0;",
    "",
    "    // Unload, last flop of each chain first",
    "    for (int cycle = 0; cycle < %d; cycle++) begin" % longest,
    "      wait_until(base + 39 + %d * cycle);" % SHIFT_PERIOD_NS,
    "      for (int k = 0; k < %d; k++) begin" % len(chains),
    "        if (cycle < lengths[k]) begin",
    "          position = lengths[k] - 1 - cycle;",
    "          expected_bit = expected(offsets[k] + position);",
    "          if (pulsed[offsets[k] + position] === 1'b0) kept[k]++;",
    "          if (pulsed[offsets[k] + position] === 1'b1 &&",
    "              captured[offsets[k] + position] !== held[offsets[k] + position]) changed[k]++;",
    "          if ($test$plusargs(\"inject\") && !injected && expected_bit !== 1'bx) begin",
    "            expected_bit = ~expected_bit;",
    "            injected = 1;",
    "            $display(\"scan-sim: capture chain %0d bit %0d expected value flipped\", indices[k], position);",
    "          end",
    "          if (expected_bit === 1'bx) begin",
    "            if (unknown[k] < 3)",
    "              $display(\"scan-sim: capture chain %0d bit %0d unknown\", indices[k], position);",
    "            unknown[k]++;",
    "          end else begin",
    "            compared[k]++;",
    "            if (scan_out[indices[k]] !== expected_bit) begin",
    "              if (wrong[k] < 3)",
    "                $display(\"scan-sim: capture chain %0d bit %0d scan_out %b, expected %b\", indices[k], position,",
    "                         scan_out[indices[k]], expected_bit);",
    "              wrong[k]++;",
    "            end",
    "          end",
    "        end",
    "      end",
    "    end",
    "    for (int k = 0; k < %d; k++)" % len(chains),
    "      $display({\"scan-sim: capture chain %0d length %0d, %0d compared, %0d wrong, %0d unknown, \",",
    "                \"%0d held, %0d changed\"},",
    "               indices[k], lengths[k], compared[k], wrong[k], unknown[k], kept[k], changed[k]);",
    "    $display(\"scan-sim: end of capture, skew %0.1f ns\", skew);",
    "    $finish;",
    "  end",
    "endmodule",
]
testbench = os.path.join(args.work, "scan_tb.sv")
with open(testbench, "w") as stream:
    stream.write("\n".join(lines) + "\n")

# Compile and run
image = os.path.join(args.work, "scan_tb.vvp")
started = time.time()
run(["iverilog", "-g2012", "-o", image, testbench, cells_path] + netlists + MACRO_MODELS,
    os.path.join(args.work, "compile.log"))
compile_seconds = time.time() - started
# One run a skew, side by side
started = time.time()
runs = []
for skew in skews:
    log = os.path.join(args.work, "run_%+g.log" % skew)
    stream = open(log, "w")
    command = ["vvp", "-n", image, "+skew=%g" % skew] + (["+inject"] if args.inject_mismatch else [])
    runs.append((skew, log, subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)))
failed = False
positions = {chain["chain"]: names for chain, names in zip(chains, cell_names)}


def cell_at(match):
    return "%s (%s)" % (match.group(0), positions[int(match.group(1))][int(match.group(2))])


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

    # Capture, one unloaded bit a scan flop
    captures = re.findall(r"scan-sim: capture chain (\d+) length \d+, (\d+) compared, (\d+) wrong, (\d+) unknown, "
                          r"(\d+) held, (\d+) changed", output)
    if len(captures) != len(chains) or "end of capture" not in output:
        fail("the capture did not finish, see " + log)
    compared, mismatches, unknown, held, changed = [sum(int(record[column]) for record in captures)
                                                    for column in range(1, 6)]
    print("scan-sim %s: capture, skew %+g ns, seed %d, %d chains, %d cycles: %d bits compared, %d wrong, "
          "%d unknown (X, not compared); %d flops changed state, %d held by closed clock gates" % (
              level, skew, args.seed, len(captures), capture_cycles, compared, mismatches, unknown, changed, held))
    details = re.findall(r"^scan-sim: capture chain \d+ bit \d+ (?:scan_out|expected value flipped).*$",
                         output, re.M)
    for line in details[:12]:
        print("  " + re.sub(r"chain (\d+) bit (\d+)", cell_at, line[len("scan-sim: "):]))
    for line in re.findall(r"^scan-sim: capture chain \d+ bit \d+ unknown$", output, re.M)[:5]:
        print("  " + re.sub(r"chain (\d+) bit (\d+)", cell_at, line[len("scan-sim: "):]))
    if unknown > 5:
        print("  and %d more unknown" % (unknown - 5))
    failed |= mismatches > 0 or compared == 0

print("scan-sim %s: %d cycles a run, compile %.0f s, simulation %.0f s (skew %s ns%s)" % (
    level, total_cycles + capture_cycles, compile_seconds, time.time() - started,
    " and ".join("%+g" % skew for skew in skews), " side by side" if len(skews) > 1 else ""))
print("scan-sim %s: %s" % (level, "FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)
