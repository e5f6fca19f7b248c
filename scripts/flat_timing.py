#!/usr/bin/env python3
"""Flat timing of duddon_ldu with its eight ldu_link copies, in every mode at SS and FF."""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import tomllib

from check_common import ROOT, PLATFORM, fail, need

TAG = "flat-timing"
SKEW_LIMIT_PS = 100.0
LIBERTY_CORNERS = {"slow": "SS", "fast": "FF"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top-netlist", required=True, help="routed netlist of the top")
parser.add_argument("--top-spef", required=True, help="its parasitics; CORNER in the name becomes SS or FF")
parser.add_argument("--link-netlist", required=True, help="routed netlist of the partition")
parser.add_argument("--link-spef", required=True, help="its parasitics; CORNER in the name becomes SS or FF")
parser.add_argument("--unannotated-limit", type=int, default=0,
                    help="loaded nets without parasitics, or with only part of them, that a session may have")
parser.add_argument("--no-parasitics", action="store_true",
                    help="development only: no SPEF, ideal clocks, and the check can't pass")
parser.add_argument("--config", default="signoff/duddon_ldu.toml", help="sign-off configuration that gives the modes")
parser.add_argument("--modes", nargs="*", help="default: every [[mode]] of the configuration")
parser.add_argument("--corners", nargs="*", default=["slow", "fast"], choices=list(LIBERTY_CORNERS))
parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/flat_timing"))
parser.add_argument("--jobs", type=int, default=2, choices=[1, 2, 3, 4])
args = parser.parse_args()

os.chdir(ROOT)
os.makedirs(args.work, exist_ok=True)
top_netlist = os.path.abspath(args.top_netlist)
link_netlist = os.path.abspath(args.link_netlist)
need(TAG, top_netlist, link_netlist)
if args.no_parasitics:
    print("%s: DEVELOPMENT RUN without parasitics and with ideal clocks, not a sign-off result" % TAG)


# Parasitics of each level at each corner
# The flow extracts once, since ASAP7 has one set of RC rules, and then both corners read the same file.
spefs = {}
for corner in args.corners:
    for level, path in (("top", args.top_spef), ("link", args.link_spef)):
        path = path.replace("CORNER", LIBERTY_CORNERS[corner])
        spefs[level, corner] = "" if args.no_parasitics else os.path.abspath(path)
if not args.no_parasitics:
    need(TAG, *spefs.values())


# Modes as sign-off reads them
need(TAG, args.config)
configuration = tomllib.load(open(args.config, "rb"))
modes = {mode["name"]: mode for mode in configuration.get("mode", [])}
if not modes:
    fail(TAG, "%s has no [[mode]]" % args.config)
for name in args.modes or []:
    if name not in modes:
        fail(TAG, "no mode %s in %s" % (name, args.config))
sessions = [(mode, corner) for mode in (args.modes or modes) for corner in args.corners]

# The tightest clock-path slew limit, where the SDC sets one
clock_slew_limit = {}
for name, mode in modes.items():
    for sdc in mode["sdc"]:
        need(TAG, sdc)
        for line in open(sdc):
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                value = re.search(r"\s(\d+(?:\.\d+)?)(?=\s|$)", line)
                if not value:
                    fail(TAG, "unreadable clock-path limit in %s: %s" % (sdc, line.strip()))
                clock_slew_limit[name] = min(float(value.group(1)), clock_slew_limit.get(name, float("inf")))

# Clocks whose port budgets count from a reference register
reference_clocks = {}
for name, mode in modes.items():
    for sdc in mode["sdc"]:
        for line in open(sdc):
            for call in re.findall(r"\bat_mean_arrival\b[^\]]*", line.split("#")[0]):
                clock = re.fullmatch(r"at_mean_arrival\s+(\w+)\s*", call)
                if not clock:
                    fail(TAG, "unreadable at_mean_arrival call in %s: %s" % (sdc, line.strip()))
                reference_clocks.setdefault(name, set()).add(clock.group(1))


# sta reads its script as it runs, so every session gets a copy that stays unchanged
script = shutil.copy(os.path.join(ROOT, "scripts/flat_timing.tcl"), args.work)


def session(mode, corner):
    log = os.path.join(args.work, "%s_%s.log" % (mode, corner))
    environment = dict(os.environ, PLATFORM_DIR=PLATFORM, CORNER=LIBERTY_CORNERS[corner],
                       TOP_NETLIST=top_netlist, LINK_NETLIST=link_netlist,
                       TOP_SPEF=spefs["top", corner], LINK_SPEF=spefs["link", corner],
                       SDC_FILES=" ".join(os.path.abspath(path) for path in modes[mode]["sdc"]),
                       SDC_VARS=" ".join("%s %s" % item for item in modes[mode].get("vars", {}).items()),
                       PROPAGATE="0" if args.no_parasitics else "1",
                       CLOCK_SLEW_LIMIT=str(clock_slew_limit.get(mode, "")),
                       REPORT=os.path.join(args.work, "%s_%s.rpt" % (mode, corner)))
    with open(log, "w") as stream:
        status = subprocess.call(["sta", "-no_init", "-no_splash", "-exit", script],
                                 stdout=stream, stderr=subprocess.STDOUT, env=environment)
    return status, log


# Sessions, one corner each
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results = dict(zip(sessions, pool.map(lambda item: session(*item), sessions)))

# Every report line must parse
patterns = {
    "partitions": r"flat: partitions (\d+)",
    "reference": r"flat: reference (\S+) (\S+) (\S+) arrival (\S+) mean (\S+) registers (\d+) "
                 r"flat mean (\S+) registers (\d+)",
    "ideal_reference": r"flat: reference (\S+) ideal",
    "annotation": r"flat: parasitics missing (\d+) partial (\d+) floating (\d+)",
    "unannotated": r"flat: unannotated (\S+)",
    "boundary": r"flat: boundary (setup|hold) (\S+) (.*)",
    "arrival": r"flat: arrival (\S+) (\S+) (\S+) (\d+)",
    "setup": r"flat: setup wns (\S+) tns (\S+)",
    "hold": r"flat: hold wns (\S+) tns (\S+)",
    "skew": r"flat: skew paths (\d+) worst (\S+) ?(.*)",
    "gate_skew": r"flat: gate skew paths (\d+) worst (\S+) ?(.*)",
    "clock_skew": r"flat: clock skew (\S+) paths (\d+) worst (\S+) ?(.*)",
    "ideal": r"flat: skew not measured with ideal clocks",
    "clock_slew": r"flat: clock_slew worst (\S+) limit (\S+) ?(.*)",
    "end": r"flat: end",
}
failures = []
details = []
print("%-8s %-5s %10s %11s %10s %11s %8s %10s %8s" % ("mode", "corner", "setup WNS", "setup TNS", "hold WNS",
                                                       "hold TNS", "paths", "skew (ps)", "unannot"))
for (mode, corner), (status, log) in results.items():
    found = {}
    missing = set(re.findall(r"module (\S+) not found", open(log).read()))
    missing = sorted(name for name in missing if not re.match(r"(TAPCELL|FILLER|DECAP)", name))
    if missing:
        fail(TAG, "%s %s: no model for %s, left as black boxes (log %s)" % (mode, corner, ", ".join(missing[:5]), log))
    for line in open(log).read().splitlines():
        if not line.startswith("flat:"):
            continue
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found.setdefault(key, []).append(match.groups())
                break
        else:
            fail(TAG, "unreadable report line in %s: %s" % (log, line))
    if status != 0 or "end" not in found:
        lines = open(log).readlines()
        print("".join([line for line in lines if line.startswith("Error")] or lines[-10:]), end="")
        fail(TAG, "%s %s did not finish (log %s)" % (mode, corner, log))
    setup_wns, setup_tns = (float(value) for value in found["setup"][0])
    hold_wns, hold_tns = (float(value) for value in found["hold"][0])
    paths, skew, skew_path = (int(found["skew"][0][0]), float(found["skew"][0][1]), found["skew"][0][2]) \
        if "skew" in found else (0, 0.0, "")
    unannotated = sum(int(value) for value in found["annotation"][0][:2]) if "annotation" in found else 0
    print("%-8s %-5s %10.1f %11.1f %10.1f %11.1f %8d %10s %8s" % (
        mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, paths, "%.1f" % skew if "skew" in found else "ideal",
        unannotated if "annotation" in found else "-"))
    label = "%s %s" % (mode, corner)

    # Details below the table
    if "annotation" in found:
        details.append("%s: parasitics missing on %s nets, partial on %s, %s outputs drive nothing" % (
            label, *found["annotation"][0]))
        details.extend("%s: no parasitics at %s" % (label, name) for name, in found.get("unannotated", []))
    for clock, count, clock_skew, path in found.get("clock_skew", []):
        details.append("%s: skew across levels on %s, %s register paths, worst %s ps, %s" % (
            label, clock, count, clock_skew, path))
    for count, gate_skew, path in found.get("gate_skew", []):
        details.append("%s: clock arrival at %s partition clock gates against their top launch registers, "
                       "worst %s ps, %s (timed by slack, not judged as skew)" % (label, count, gate_skew, path))
    for check, slack, path in found.get("boundary", []):
        details.append("%s: worst %s across levels %s ps, %s" % (label, check, slack, path))
    referenced = set()
    for clock, _corner, pin, arrival, mean, count, flat_mean, flat_count in found.get("reference", []):
        referenced.add(clock)
        details.append("%s: %s port budgets count from %s at %s ps, against a mean of %s ps over the top's %s "
                       "registers (%s ps over %s registers of both levels)" % (
                           label, clock, pin, arrival, mean, count, flat_mean, flat_count))
    for clock, in found.get("ideal_reference", []):
        details.append("%s: %s port budgets count from the ideal clock" % (label, clock))
        if not args.no_parasitics:
            failures.append("%s: %s port budgets count from the ideal clock" % (label, clock))
        referenced.add(clock)
    for clock in sorted(reference_clocks.get(mode, set()) - referenced):
        failures.append("%s: no reference register of the top reported for %s" % (label, clock))

    arrivals = {}
    for clock, level, mean, count in found.get("arrival", []):
        arrivals.setdefault(clock, []).append("%s %s (%s)" % (level, mean, count))
    for clock, levels in arrivals.items():
        details.append("%s: mean %s arrival, ps (registers): %s" % (label, clock, ", ".join(levels)))

    if int(found["partitions"][0][0]) != 8:
        failures.append("%s: %s partitions linked, 8 expected" % (label, found["partitions"][0][0]))
    if not args.no_parasitics and "annotation" not in found:
        failures.append("%s: parasitic annotation not reported" % label)
    elif unannotated > args.unannotated_limit:
        failures.append("%s: %d loaded nets without all their parasitics, limit %d" % (
            label, unannotated, args.unannotated_limit))
    if setup_wns < 0:
        failures.append("%s: setup WNS %.1f ps" % (label, setup_wns))
    if hold_wns < 0:
        failures.append("%s: hold WNS %.1f ps" % (label, hold_wns))
    if "boundary" not in found:
        failures.append("%s: paths across levels not reported" % label)
    if "skew" not in found:
        failures.append("%s: skew across levels not measured" % label)
    elif paths == 0:
        failures.append("%s: no register path crosses a partition's edge" % label)
    if abs(skew) > SKEW_LIMIT_PS:
        failures.append("%s: skew across levels %.1f ps (%s), limit %.0f" % (label, skew, skew_path, SKEW_LIMIT_PS))
    if "clock_slew" in found:
        worst, limit, pin = found["clock_slew"][0]
        details.append("%s: clock-pin slew %s ps at %s, limit %s" % (label, worst, pin, limit))
        if float(worst) > float(limit):
            failures.append("%s: clock-pin slew %s ps at %s, limit %s" % (label, worst, pin, limit))
    elif mode in clock_slew_limit:
        failures.append("%s: clock-pin slew not measured" % label)
print("%s: loaded nets without all their parasitics, at most %d a session" % (TAG, args.unannotated_limit))
for detail in details:
    print(detail)
if not clock_slew_limit:
    print("%s: no SDC sets a clock-path max_transition, clock-pin slew not checked" % TAG)

for failure in failures:
    print("%s: %s" % (TAG, failure))
if args.no_parasitics:
    fail(TAG, "development run without parasitics (%d findings above)" % len(failures))
if failures:
    fail(TAG, "%d failures" % len(failures))
print("%s: PASS, %d sessions" % (TAG, len(sessions)))
