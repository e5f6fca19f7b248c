"""Checks the scan chains of a stitched database.

Usage: openroad -python scan_check.py DATABASE [--chains N] [--partition DATABASE] [--json FILE]
With --partition, chains that enter a partition continue through that partition's own chain.
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

SPREAD_LIMIT = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--chains", type=int)
parser.add_argument("--partition")
parser.add_argument("--json")
args = parser.parse_args()

for path in [args.database, args.partition]:
    if path and not os.path.isfile(path):
        sys.exit("scan-check: %s not found" % path)

block = scan_chains.read(args.database)
level = block.getName()
chains, errors, left_out = scan_chains.level_chains(block, args.chains)
lines = []

# Partition chains
partition_chains = {}
if args.partition:
    partition_block = scan_chains.read(args.partition)
    found, partition_errors, _ = scan_chains.level_chains(partition_block, None)
    errors.extend("%s %s" % (partition_block.getName(), text) for text in partition_errors)
    partition_chains = {chain.index: chain for chain in found}
    lengths = [chain.flops for chain in found]
    lines.append("%s: %d chains of %s flops" % (partition_block.getName(), len(found),
                                                  " ".join(map(str, lengths))))

# Full chains
records = []
for chain in chains:
    record = {"chain": chain.index, "scan_in": "scan_in[%d]" % chain.index,
              "scan_out": "scan_out[%d]" % chain.index, "own_flops": chain.flops,
              "flops": chain.flops, "inverted": chain.inverted,
              "latches": sum(1 for element in chain.elements if element[0] == "latch")}
    if chain.end and chain.end[0] == "partition":
        iterm = chain.end[1]
        inst = iterm.getInst()
        partition_index = int(iterm.getMTerm().getName()[len("scan_in["):-1])
        record["partition"] = "%s scan_in[%d]" % (scan_chains.name_of(inst), partition_index)
        inner = partition_chains.get(partition_index)
        if inner is None:
            errors.append("chain %d enters %s, which has no traced chain %d (give --partition)"
                          % (chain.index, record["partition"], partition_index))
        else:
            record["flops"] += inner.flops
            record["inverted"] ^= inner.inverted
        # Out of the partition to the top's port
        out_pin = inst.findITerm("scan_out[%d]" % partition_index)
        sinks = scan_chains.scan_sinks(out_pin.getNet() if out_pin else None)
        if len(sinks) != 1 or sinks[0][0] != "port" or sinks[0][1].getName() != record["scan_out"]:
            errors.append("chain %d: %s scan_out[%d] does not reach %s alone"
                          % (chain.index, scan_chains.name_of(inst), partition_index, record["scan_out"]))
        else:
            record["inverted"] ^= sinks[0][2]
    records.append(record)

lengths = [record["flops"] for record in records]
if lengths and min(lengths) > 0:
    spread = (max(lengths) - min(lengths)) / min(lengths)
    if spread > SPREAD_LIMIT:
        errors.append("chain lengths %d to %d spread %.2f%%, over %.0f%%"
                      % (min(lengths), max(lengths), 100 * spread, 100 * SPREAD_LIMIT))
else:
    spread = float("nan")
    errors.append("no chain with flops")

latches = sum(record["latches"] for record in records)
crossings = sum(1 for chain in chains for position, element in enumerate(chain.elements)
                if element[0] == "latch" and position + 1 < len(chain.elements))
lines.append("%s: %d chains, %d to %d flops (spread %.2f%%), own flops %d to %d, %d lockup latches "
             "(%d at clock crossings), %d scan flops left out"
             % (level, len(records), min(lengths or [0]), max(lengths or [0]), 100 * spread,
                min([r["own_flops"] for r in records] or [0]), max([r["own_flops"] for r in records] or [0]),
                latches, crossings, left_out))
steps = [step for chain in chains for step in scan_chains.hops(chain)]
if steps:
    steps.sort()
    lines.append("%s: hops between neighbours %.1f um mean, %.1f um median, %.1f um longest (Manhattan)"
                 % (level, sum(steps) / len(steps), steps[len(steps) // 2], steps[-1]))
for record in records:
    lines.append("  chain %2d: %5d flops (%d here), %d latches, %s%s" % (
        record["chain"], record["flops"], record["own_flops"], record["latches"],
        "inverting" if record["inverted"] else "not inverting",
        ", through " + record["partition"] if "partition" in record else ""))

for line in lines:
    print("scan-check " + line)
for text in errors[:50]:
    print("scan-check %s: FAIL %s" % (level, text))
if len(errors) > 50:
    print("scan-check %s: and %d more failures" % (level, len(errors) - 50))

if args.json:
    with open(args.json, "w") as stream:
        json.dump({"level": level, "chains": records, "errors": len(errors)}, stream, indent=1)

print("scan-check %s: %s" % (level, "FAIL, %d errors" % len(errors) if errors else "pass"))
sys.exit(1 if errors else 0)
