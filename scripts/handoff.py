#!/usr/bin/env python3
"""Hand-off views of ldu_link and duddon_ldu from their final databases, with a manifest."""
import argparse
import collections
import datetime
import fnmatch
import functools
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

from check_common import ROOT, PLATFORM, fail

TAG = "handoff"
LINK = "ldu_link"
TOP = "duddon_ldu"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "capture", "mbist")
# The kit has no layout for its SRAM macros, so their cells stay empty (GDS_ALLOW_EMPTY in the flow)
EMPTY_ALLOWED = "fake*"
LINK_MACROS = ("fakeregfile_64x64", "fakeram7_64x256")


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    status = os.stat(path)
    return status.st_size, status.st_mtime_ns


def check_inputs(inputs):
    missing = ["%s (make %s)" % (relative(path), target) for path, target in inputs if not os.path.isfile(path)]
    if missing:
        fail(TAG, "missing input " + ", ".join(missing))
    empty = [relative(path) for path, _ in inputs if os.path.getsize(path) == 0]
    if empty:
        fail(TAG, "empty input " + ", ".join(empty))


def check_newer(database, paths, target):
    stale = [relative(path) for path in paths if os.path.getmtime(path) < os.path.getmtime(database)]
    if stale:
        fail(TAG, "%s older than %s: run make %s" % (", ".join(stale), relative(database), target))


def require_text(path, pattern, what):
    with open(path, errors="replace") as stream:
        head = stream.read(1 << 20)
    if not re.search(pattern, head, re.M):
        fail(TAG, "%s is not %s" % (relative(path), what))


# GDS

def shape_text(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    return "polygon " + str(shape.polygon)


def cell_content(layout, cell, renamed=None):
    renamed = renamed or {}
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes["%d/%d %s" % (info.layer, info.datatype, shape_text(shape))] += 1
    instances = collections.Counter()
    for instance in cell.each_inst():
        array = ""
        if instance.is_regular_array():
            array = " %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
        instances["%s %s%s" % (renamed.get(instance.cell.name, instance.cell.name), instance.cplx_trans, array)] += 1
    return shapes, instances


def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell() if cell.is_empty())


def names(items, limit=5):
    items = list(items)
    text = ", ".join(items[:limit]) or "none"
    return text + (" and %d more" % (len(items) - limit) if len(items) > limit else "")


def check_empty(layout, path):
    unexpected = [name for name in empty_cells(layout) if not fnmatch.fnmatch(name, EMPTY_ALLOWED)]
    if unexpected:
        fail(TAG, "%s has cells without geometry: %s" % (relative(path), names(unexpected)))


def compare_libraries(top_layout, link_layout):
    """Cells of the partition's GDS that the top's GDS also holds, ldu_link aside, must draw the same
    geometry. Returns the names of those in which the top repeats shapes."""
    repeated = []
    for cell in link_layout.each_cell():
        other = top_layout.cell(cell.name)
        if top_layout.has_cell("%s_%s" % (LINK, cell.name)):
            other = top_layout.cell("%s_%s" % (LINK, cell.name))
        if cell.name == LINK or other is None:
            continue
        mine, _ = cell_content(link_layout, cell)
        theirs, _ = cell_content(top_layout, other)
        if set(mine) != set(theirs):
            fail(TAG, "cell %s draws different geometry in the two levels' GDS" % cell.name)
        if theirs != mine:
            repeated.append(cell.name)
    return repeated


def top_gds(top_path, link_path, output):
    """Copy the top's GDS, merging the partition's GDS into it where the top holds ldu_link empty.
    Returns a note for the manifest."""
    try:
        import klayout.db as kdb
    except ImportError:
        fail(TAG, "%s has no klayout module: run with PYTHON_EXE" % sys.executable)
    top_layout = kdb.Layout()
    top_layout.read(top_path)
    link_layout = kdb.Layout()
    link_layout.read(link_path)
    if abs(top_layout.dbu - link_layout.dbu) > 1e-12:
        fail(TAG, "database units differ: %g in %s, %g in %s"
             % (top_layout.dbu, relative(top_path), link_layout.dbu, relative(link_path)))
    tops = [cell.name for cell in top_layout.top_cells()]
    if tops != [TOP]:
        fail(TAG, "%s has top cells %s, expected %s alone" % (relative(top_path), names(tops), TOP))
    link_tops = [cell.name for cell in link_layout.top_cells()]
    if link_tops != [LINK]:
        fail(TAG, "%s has top cells %s, expected %s alone" % (relative(link_path), names(link_tops), LINK))
    check_empty(link_layout, link_path)
    placed = top_layout.cell(LINK)
    if placed is None:
        fail(TAG, "%s has no %s cell" % (relative(top_path), LINK))
    copies = sum(1 for instance in top_layout.cell(TOP).each_inst() if instance.cell.name == LINK)
    if copies != 8:
        fail(TAG, "%s places %d copies of %s, 8 expected" % (relative(top_path), copies, LINK))

    wanted = cell_content(link_layout, link_layout.cell(LINK))
    repeated = compare_libraries(top_layout, link_layout)
    if placed.is_empty():
        options = kdb.LoadLayoutOptions()
        options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
        top_layout.read(link_path, options)
        if cell_content(top_layout, top_layout.cell(LINK)) != wanted:
            fail(TAG, "merging %s into the top's GDS did not reproduce %s" % (relative(link_path), LINK))
        repeated = compare_libraries(top_layout, link_layout)
        check_empty(top_layout, output)
        top_layout.write(output)
        note = "%s merged here from %s, the top's GDS held it empty" % (LINK, relative(link_path))
    else:
        # scripts/merge_gds.py renames the partition's via cells that clash with the top's own
        prefix = LINK + "_"
        renamed = {cell.name: cell.name[len(prefix):] for cell in top_layout.each_cell()
                   if cell.name.startswith(prefix) and link_layout.has_cell(cell.name[len(prefix):])}
        if cell_content(top_layout, placed, renamed) != wanted:
            fail(TAG, "%s holds another %s layout than %s: rebuild the top's GDS (make final-top)"
                 % (relative(top_path), LINK, relative(link_path)))
        check_empty(top_layout, top_path)
        shutil.copyfile(top_path, output)
        note = "%s contained as in %s (merged by scripts/merge_gds.py, %d via cells renamed)" \
               % (LINK, relative(link_path), len(renamed))
    if repeated:
        note += "; %d library and via cells shared with %s draw every shape twice, the geometry is the same" \
                % (len(repeated), LINK)
    empty = empty_cells(top_layout)
    if empty:
        note += "; empty cells: %s (the kit has no layout for them)" % ", ".join(empty)
    return note


def link_gds(path, output):
    try:
        import klayout.db as kdb
    except ImportError:
        fail(TAG, "%s has no klayout module: run with PYTHON_EXE" % sys.executable)
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [LINK]:
        fail(TAG, "%s has top cells %s, expected %s alone" % (relative(path), names(tops), LINK))
    check_empty(layout, path)
    shutil.copyfile(path, output)
    empty = empty_cells(layout)
    return "empty cells: %s (the kit has no layout for them)" % ", ".join(empty) if empty else ""


# SDC

def mode_sdcs(level):
    configuration = tomllib.load(open(os.path.join(ROOT, "signoff", level + ".toml"), "rb"))
    modes = {mode["name"]: mode for mode in configuration.get("mode", [])}
    absent = [name for name in MODES if name not in modes]
    if absent:
        fail(TAG, "signoff/%s.toml has no mode %s" % (level, ", ".join(absent)))
    for name in MODES:
        for path in modes[name]["sdc"]:
            if not os.path.isfile(os.path.join(ROOT, path)):
                fail(TAG, "mode %s of %s reads %s, which is missing" % (name, level, path))
    return modes


MEAN_ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SIGNOFF_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin|/opt/signoff")


def tcl_words(text):
    words, word, depth, quoted = [], "", 0, False
    for char in text:
        if char in " \t" and not depth and not quoted:
            if word:
                words.append(word)
            word = ""
            continue
        word += char
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        elif char == '"' and not depth:
            quoted = not quoted
    if depth or quoted or text.rstrip().endswith("\\"):
        return None
    if word:
        words.append(word)
    return words


def macro_libs(level, corner, args):
    if level == TOP:
        return [os.path.join(args.link_out, "%s_%s.lib" % (LINK, corner))]
    return [os.path.join(PLATFORM, "lib/NLDM/%s.lib" % name) for name in LINK_MACROS]


def resolve_budgets(args, level, mode, corner, source, logs):
    """Reads the mode's SDC in a session of its own on the level's final database and extraction, as sign-off
    does, and returns the reference register of each clock with its arrivals, and every port delay call
    keyed by its SDC file and line."""
    name = "%s_%s_%s" % (level, mode["name"], corner)
    log = os.path.join(logs, name + ".log")
    table = os.path.join(logs, name + ".tsv")
    variables = " ".join("%s %s" % (key, value) for key, value in mode.get("vars", {}).items())
    environment = dict(os.environ, PLATFORM_DIR=PLATFORM, LIB_CORNER=corner.upper(),
                       MACRO_LIBS=" ".join(macro_libs(level, corner, args)),
                       DATABASE=os.path.join(source, "final.odb"), SPEF=os.path.join(source, "final.spef"),
                       MODE_FILES=" ".join(os.path.join(ROOT, path) for path in mode["sdc"]),
                       MODE_VARIABLES=variables, BUDGETS=table)
    environment.pop("LDU_TIMING_VIEW", None)
    print("%s: %s port budgets, %s mode at %s" % (TAG, level, mode["name"], corner.upper()), flush=True)
    with open(log, "w") as stream:
        status = subprocess.call([args.openroad, "-exit", "-no_splash", "-threads", str(args.threads),
                                  os.path.join(ROOT, "scripts/handoff_budgets.tcl")],
                                 stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    text = open(log, errors="replace").read()
    errors = [line for line in text.splitlines() if re.match(r"\[?ERROR|Error", line)]
    if status != 0 or errors or not os.path.isfile(table):
        sys.stdout.write("".join(text.splitlines(True)[-15:]))
        fail(TAG, "could not resolve the port budgets of %s, %s mode at %s: openroad exited %d (log %s)"
             % (level, mode["name"], corner.upper(), status, relative(log)))

    references, calls = {}, collections.defaultdict(list)
    rows = [line.split("\t") for line in open(table).read().splitlines()]
    if not rows or rows[-1] != ["end"]:
        fail(TAG, "%s is cut short" % relative(table))
    for row in rows[:-1]:
        if row[0] == "reference" and len(row) == 7:
            times = [float(value) for value in row[3:]]
            references[row[1]] = {"pin": row[2], "rise_ps": times[0:2], "fall_ps": times[2:4]}
        elif row[0] == "budget" and len(row) == 10:
            command, path, line, clock, edge, sides, delay, pin, fixed = row[1:]
            sides = sides.split()
            fixed = [float(value) for value in fixed.split()]
            if pin and len(fixed) != len(sides):
                fail(TAG, "%s: unparsed line %s" % (relative(table), "\t".join(row)))
            calls[(os.path.realpath(path), int(line))].append(
                {"command": command, "clock": clock, "edge": edge, "sides": sides, "pin": pin,
                 "fixed": dict(zip(sides, fixed))})
        else:
            fail(TAG, "%s: unparsed line %s" % (relative(table), "\t".join(row)))
    return references, calls


def budget_line(indent, words, variable, call, where):
    """The port delay of one SDC line with the clock and its resolved delays in place of at_mean_arrival."""
    rest = [word for word in words[1:] if word != "{*}$" + variable]
    if len(rest) != len(words) - 2 or any(word in ("-clock", "-reference_pin") for word in rest):
        fail(TAG, "%s: expected one {*}$%s and no other clock or reference" % (where, variable))
    positional = [index for index, word in enumerate(rest)
                  if not re.match(r"^-[a-z_]+$", word)]
    if len(positional) != 2:
        fail(TAG, "%s: expected a delay and one object list" % where)
    lines = []
    for side in call["sides"]:
        fixed = list(rest)
        fixed[positional[0]] = "%.2f" % call["fixed"][side]
        if len(call["sides"]) > 1:
            fixed.insert(positional[0], "-" + side)
        lines.append(indent + " ".join([call["command"], "-clock", call["clock"]] + fixed))
    return lines


def write_sdc(level, mode, corner, references, calls, source, output):
    used = sorted({call["clock"] for group in calls.values() for call in group if call["pin"]})
    falling = {call["clock"] for group in calls.values() for call in group if call["pin"] and call["edge"] == "fall"}
    arrivals = []
    for clock in used:
        reference = references[clock]
        text = "%s %.1f/%.1f" % (clock, *reference["rise_ps"])
        if clock in falling:
            text += " (falling edge %.1f/%.1f)" % tuple(reference["fall_ps"])
        arrivals.append("%s at %s" % (text, reference["pin"]))
    lines = ["# %s, %s mode at %s: %s as sign-off reads them, with every port budget resolved to a fixed delay"
             % (level, mode["name"], corner.upper(), " and ".join(mode["sdc"])),
             "# Reference clock arrivals at %s on %s/final.odb with final.spef (ps, early/late): %s"
             % (corner.upper(), relative(source), ", ".join(arrivals)),
             "# An input delay is its budget plus the arrival and an output delay its budget minus it, "
             "the late arrival for -max and the early one for -min.", ""]
    for key, value in mode.get("vars", {}).items():
        lines.append("set %s %s" % (key, value))

    seen = set()
    variables = {}
    for path in mode["sdc"]:
        full = os.path.realpath(os.path.join(ROOT, path))
        lines += ["", "# %s" % path, ""]
        for number, line in enumerate(open(full).read().rstrip("\n").splitlines(), 1):
            where = "%s:%d" % (path, number)
            group = calls.get((full, number), [])
            seen.add((full, number))
            if SIGNOFF_SOURCE.match(line):
                continue
            found = MEAN_ARRIVAL.match(line)
            if found:
                variables[found.group(1)] = found.group(2)
                continue
            budget = BUDGET.match(line)
            if not budget:
                lines.append(line)
                continue
            words = tcl_words(line)
            if words is None:
                fail(TAG, "%s: can't split the port delay into words" % where)
            referenced = [variable for variable in variables if "{*}$" + variable in words]
            if not referenced:
                lines.append(line)
                continue
            if len(group) != 1:
                fail(TAG, "%s: the port delay ran %d times in %s mode at %s, so it can't be resolved"
                     % (where, len(group), mode["name"], corner.upper()))
            call = group[0]
            if not call["pin"] or call["clock"] != variables[referenced[0]]:
                fail(TAG, "%s: %s has no reference register in %s mode at %s (is its tree propagated?)"
                     % (where, variables[referenced[0]], mode["name"], corner.upper()))
            lines += budget_line(budget.group(1), words, referenced[0], call, where)

    unplaced = [key for key, group in calls.items() if key not in seen and any(call["pin"] for call in group)]
    if unplaced:
        fail(TAG, "port delays with a reference register at %s are outside the mode's files"
             % ", ".join("%s:%d" % (relative(path), line) for path, line in unplaced))
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(lines) + "\n")
    with open(output, "w") as stream:
        stream.write(text)
    stale = re.compile(r"\$(%s)\b" % "|".join(variables)) if variables else LEFTOVER
    leftover = [line for line in text.splitlines()
                if not line.lstrip().startswith("#") and (LEFTOVER.search(line) or stale.search(line))]
    if leftover:
        fail(TAG, "%s still depends on the sign-off procedures: %s" % (relative(output), leftover[0].strip()))
    return {clock: references[clock] for clock in used}


# Liberty and LEF of the top

def conditions(path):
    with open(path, errors="replace") as stream:
        head = stream.read(1 << 16)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        fail(TAG, "%s gives no nominal voltage and temperature" % relative(path))
    return "%g V, %g C" % (float(voltage.group(1)), float(temperature.group(1)))


def top_views(args, folder, logs):
    # Every corner runs the scripts as they were at the start, even if the flow's copies are edited meanwhile
    script = shutil.copy(os.path.join(ROOT, "flow/write_views.tcl"), logs)
    shutil.copy(os.path.join(ROOT, "flow/read_libs.tcl"), logs)
    constraints = shutil.copy(os.path.join(ROOT, "constraints", TOP, "flow.sdc"), logs)
    for corner in CORNERS:
        log = os.path.join(logs, "%s_%s.log" % (TOP, corner))
        environment = dict(os.environ, PLATFORM_DIR=PLATFORM, LEVEL=TOP, OUT_DIR=folder, FLOW_SDC=constraints,
                           DATABASE=os.path.join(args.top_out, "final.odb"),
                           SPEF=os.path.join(args.top_out, "final.spef"),
                           MACRO_LIBS=os.path.join(args.link_out, "%s_%s.lib" % (LINK, corner)),
                           LIB_CORNER=corner.upper(), LDU_TIMING_VIEW="1")
        print("%s: %s Liberty at %s" % (TAG, TOP, corner.upper()), flush=True)
        with open(log, "w") as stream:
            status = subprocess.call([args.openroad, "-exit", "-no_splash", "-threads", str(args.threads), script],
                                     stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
        text = open(log, errors="replace").read()
        errors = [line for line in text.splitlines() if re.match(r"\[?ERROR|Error", line)]
        if status != 0 or errors:
            sys.stdout.write("".join(text.splitlines(True)[-15:]))
            fail(TAG, "could not write the %s timing view of %s: openroad exited %d (log %s)"
                 % (corner.upper(), TOP, status, relative(log)))
        liberty = os.path.join(folder, "%s_%s.lib" % (TOP, corner))
        if not os.path.isfile(liberty):
            fail(TAG, "openroad wrote no %s (log %s)" % (relative(liberty), relative(log)))
        require_text(liberty, r'^\s*cell\s*\(\s*"?%s"?\s*\)' % TOP, "a Liberty view of " + TOP)
    lef = os.path.join(folder, TOP + ".lef")
    if not os.path.isfile(lef):
        fail(TAG, "openroad wrote no abstract %s" % relative(lef))
    require_text(lef, r"^MACRO %s$" % TOP, "an abstract of " + TOP)


# Manifest

def git(*command):
    result = subprocess.run(["git", "-C", ROOT] + list(command), capture_output=True, text=True)
    if result.returncode != 0:
        fail(TAG, "git %s: %s" % (" ".join(command), result.stderr.strip()))
    return result.stdout


def openroad_version(openroad):
    result = subprocess.run([openroad, "-version"], capture_output=True, text=True)
    return result.stdout.strip() or "unknown"


def write_manifest(folder, entries, sources, references, notes, revision, threads, openroad):
    import klayout.db as kdb
    commit, changed = revision
    files = []
    for entry in entries:
        path = os.path.join(folder, entry["file"])
        files.append(dict(entry, bytes=os.path.getsize(path), sha256=sha256(path)))
    manifest = {
        "design": TOP,
        "commit": commit,
        "dirty": bool(changed),
        "changed": changed,
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
        "tools": {"openroad": openroad_version(openroad), "klayout": kdb.__version__, "openroad_threads": threads},
        "sources": sources,
        "budget_references": references,
        "notes": notes,
        "files": files,
    }
    with open(os.path.join(folder, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")

    state = "dirty, %d changed paths" % len(changed) if changed else "clean"
    lines = ["Duddon-LDU hand-off views", "",
             "commit   %s (%s)" % (manifest["commit"], state),
             "written  %s UTC" % manifest["written_utc"],
             "tools    OpenROAD %s, KLayout %s" % (manifest["tools"]["openroad"], manifest["tools"]["klayout"]), ""]
    for path in changed:
        lines.append("  changed  " + path)
    if changed:
        lines.append("")
    lines.append("Sources")
    for source in sources:
        lines.append("  %-11s %-38s %s" % (source["level"], source["path"], source["sha256"]))
    lines += ["", "%-11s %-8s %-10s %-34s %13s  %s" % ("level", "kind", "view", "file", "bytes", "sha256")]
    for entry in files:
        view = "/".join(entry[key] for key in ("mode", "corner") if entry.get(key))
        lines.append("%-11s %-8s %-10s %-34s %13s  %s" % (entry["level"], entry["kind"], view, entry["file"],
                                                          "{:,}".format(entry["bytes"]), entry["sha256"]))
    lines += ["", "Port budget references (clock arrival at the reference register, ps, early/late)", "",
              "%-11s %-8s %-7s %-9s %-17s %-17s %s" % ("level", "mode", "corner", "clock", "rise", "fall", "pin")]
    for row in references:
        lines.append("%-11s %-8s %-7s %-9s %-17s %-17s %s"
                     % (row["level"], row["mode"], row["corner"], row["clock"], "%.1f/%.1f" % tuple(row["rise_ps"]),
                        "%.1f/%.1f" % tuple(row["fall_ps"]), row["pin"]))
    lines += ["", "Notes"]
    for entry in files:
        if entry.get("note"):
            lines.append("  %s: %s" % (entry["file"], entry["note"]))
    for key, text in notes.items():
        lines.append("  %s: %s" % (key, text))
    with open(os.path.join(folder, "manifest.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--link-out", default="build/ldu_link/out", help="output folder of the partition's flow")
    parser.add_argument("--top-out", default="build/duddon_ldu/out", help="output folder of the top's flow")
    parser.add_argument("--levels", nargs="+", choices=(LINK, TOP), default=[LINK, TOP],
                        help="levels to hand off; the top always reads the partition's views")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    os.chdir(ROOT)
    args.link_out = os.path.abspath(args.link_out)
    args.top_out = os.path.abspath(args.top_out)
    levels = [level for level in (LINK, TOP) if level in args.levels]
    out = os.path.abspath(args.out)
    started = datetime.datetime.now()
    revision = (git("rev-parse", "HEAD").strip(),
                [line for line in git("status", "--porcelain").splitlines() if line.strip()])

    # Inputs, and their views no older than the database they come from
    link_file = functools.partial(os.path.join, args.link_out)
    top_file = functools.partial(os.path.join, args.top_out)
    outputs = {LINK: args.link_out, TOP: args.top_out}
    link_views = [link_file(LINK + ".lef")] + [link_file("%s_%s.lib" % (LINK, corner)) for corner in CORNERS]
    inputs = [(link_file("final." + kind), "final-link") for kind in ("odb", "gds", "v", "spef")]
    inputs += [(path, "views-link") for path in link_views]
    if TOP in levels:
        inputs += [(top_file("final." + kind), "final-top") for kind in ("odb", "gds", "v", "spef")]
    check_inputs(inputs)
    check_newer(link_file("final.odb"), [link_file("final." + kind) for kind in ("gds", "v", "spef")], "final-link")
    check_newer(link_file("final.odb"), link_views, "views-link")
    if TOP in levels:
        check_newer(top_file("final.odb"), [top_file("final." + kind) for kind in ("gds", "v", "spef")], "final-top")
    before = {path: stamp(path) for path, _ in inputs}
    modes = {level: mode_sdcs(level) for level in levels}
    for level in levels:
        require_text(os.path.join(outputs[level], "final.v"), r"^module\s+%s\b" % level, "a netlist of " + level)
        require_text(os.path.join(outputs[level], "final.spef"), r'^\*DESIGN\s+"?%s"?\s*$' % level,
                     "a SPEF of " + level)
    require_text(link_file(LINK + ".lef"), r"^MACRO %s$" % LINK, "an abstract of " + LINK)
    for corner in CORNERS:
        require_text(link_file("%s_%s.lib" % (LINK, corner)), r'^\s*cell\s*\(\s*"?%s"?\s*\)' % LINK,
                     "a Liberty view of " + LINK)

    # A fresh folder beside the old one, which it replaces only once every view is written
    partial = out + ".partial"
    logs = out + ".logs"
    if os.path.exists(out) and os.listdir(out) and not os.path.isfile(os.path.join(out, "manifest.json")):
        fail(TAG, "%s holds files but no manifest, so it is not an earlier hand-off: not replaced" % relative(out))
    shutil.rmtree(partial, ignore_errors=True)
    shutil.rmtree(logs, ignore_errors=True)
    for level in levels:
        os.makedirs(os.path.join(partial, level))
    os.makedirs(logs)
    entries = []
    references = []

    def add(level, kind, name, source, corner=None, mode=None, note="", **extra):
        entry = {"level": level, "kind": kind, "file": "%s/%s" % (level, name), "source": source}
        if corner:
            entry["corner"] = corner
        if mode:
            entry["mode"] = mode
        if note:
            entry["note"] = note
        entry.update(extra)
        entries.append(entry)

    # Partition
    if LINK in levels:
        print("%s: %s GDS" % (TAG, LINK), flush=True)
        note = link_gds(link_file("final.gds"), os.path.join(partial, LINK, LINK + ".gds"))
        add(LINK, "gds", LINK + ".gds", relative(link_file("final.gds")), note=note)
        shutil.copyfile(link_file(LINK + ".lef"), os.path.join(partial, LINK, LINK + ".lef"))
        add(LINK, "lef", LINK + ".lef", relative(link_file(LINK + ".lef")), note="abstract from make views-link")
        for corner in CORNERS:
            name = "%s_%s.lib" % (LINK, corner)
            shutil.copyfile(link_file(name), os.path.join(partial, LINK, name))
            add(LINK, "liberty", name, relative(link_file(name)), corner=corner,
                note="%s, from make views-link" % conditions(link_file(name)))

    # Top, with the partition's GDS in it
    if TOP in levels:
        print("%s: %s GDS" % (TAG, TOP), flush=True)
        note = top_gds(top_file("final.gds"), link_file("final.gds"), os.path.join(partial, TOP, TOP + ".gds"))
        add(TOP, "gds", TOP + ".gds", relative(top_file("final.gds")), note=note)
        top_views(args, os.path.join(partial, TOP), logs)
        add(TOP, "lef", TOP + ".lef", relative(top_file("final.odb")),
            note="write_abstract_lef -bloat_occupied_layers (flow/write_views.tcl)")
        for corner in CORNERS:
            name = "%s_%s.lib" % (TOP, corner)
            add(TOP, "liberty", name, relative(top_file("final.odb")), corner=corner,
                note="%s, write_timing_model with final.spef, constraints/%s/flow.sdc and %s_%s.lib"
                     % (conditions(os.path.join(partial, TOP, name)), TOP, LINK, corner))

    # Netlists, parasitics and constraints
    for level in levels:
        source = outputs[level]
        folder = os.path.join(partial, level)
        shutil.copyfile(os.path.join(source, "final.v"), os.path.join(folder, level + ".v"))
        add(level, "netlist", level + ".v", relative(os.path.join(source, "final.v")))
        first = None
        for corner in CORNERS:
            name = "%s_%s.spef" % (level, corner)
            if first is None:
                shutil.copyfile(os.path.join(source, "final.spef"), os.path.join(folder, name))
                first = name
            else:
                os.link(os.path.join(folder, first), os.path.join(folder, name))
            add(level, "spef", name, relative(os.path.join(source, "final.spef")), corner=corner,
                note="" if name == first else "same extraction as %s" % first)
        for mode in MODES:
            for corner in CORNERS:
                mode_entry = modes[level][mode]
                found, calls = resolve_budgets(args, level, mode_entry, corner, source, logs)
                name = "%s_%s_%s.sdc" % (level, mode, corner)
                used = write_sdc(level, mode_entry, corner, found, calls, source, os.path.join(folder, name))
                add(level, "sdc", name, " ".join(mode_entry["sdc"]), corner=corner, mode=mode,
                    references=used)
                for clock, reference in used.items():
                    references.append(dict(level=level, mode=mode, corner=corner, clock=clock, **reference))

    # The flow may be rewriting the databases beside this run
    changed = [relative(path) for path, _ in inputs if stamp(path) != before[path]]
    if changed:
        fail(TAG, "inputs changed while the hand-off ran: %s" % ", ".join(changed))

    sources = [{"level": level, "path": relative(os.path.join(outputs[level], "final.odb")),
                "sha256": sha256(os.path.join(outputs[level], "final.odb"))} for level in levels]
    notes = {
        "parasitics": "ASAP7 has one RC set, so each level has one extraction (the flow's final.spef). Its ss, "
                      "tt and ff files are that one file under three names.",
        "constraints": "There is one SDC for each mode and corner. Each joins the sign-off's pair for its mode, "
                       "case analysis first, with the mode's variables set at its head. Sign-off counts port "
                       "budgets from the clock arrival at the register nearest the mean arrival, picked afresh "
                       "in each corner's session, so the reference register and its arrival differ by corner. "
                       "Here the budgets are plain port delays against the clock, resolved in an OpenROAD "
                       "session at the file's corner on the level's final database with final.spef. An input "
                       "delay is the budget plus the reference's arrival and an output delay the budget minus "
                       "it, with the late arrival for -max and the early one for -min, as OpenSTA counts a "
                       "reference pin. Clocks are propagated once the file is read, as in sign-off. No file "
                       "needs /opt/signoff/sdc.tcl, and the reference of every file is listed under budget "
                       "references.",
        "timing views": "Liberty of both levels is written in one session a corner, with the flow constraints "
                        "(functional periods, scan_en and test_mode free) and propagated clocks.",
    }
    if levels != [LINK, TOP]:
        notes["levels"] = "This hand-off holds %s alone." % " and ".join(levels)
    files = write_manifest(partial, entries, sources, references, notes, revision, args.threads, args.openroad)
    shutil.rmtree(out, ignore_errors=True)
    os.rename(partial, out)

    total = sum(entry["bytes"] for entry in files)
    seconds = (datetime.datetime.now() - started).total_seconds()
    print("%s: %d files, %.1f MB in %s, %.0f s (logs in %s)"
          % (TAG, len(files), total / 1e6, relative(out), seconds, relative(logs)))


if __name__ == "__main__":
    main()
