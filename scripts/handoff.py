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


def cell_content(layout, cell):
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
        instances["%s %s%s" % (instance.cell.name, instance.cplx_trans, array)] += 1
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
        if cell_content(top_layout, placed) != wanted:
            fail(TAG, "%s holds another %s layout than %s: rebuild the top's GDS (make final-top)"
                 % (relative(top_path), LINK, relative(link_path)))
        check_empty(top_layout, top_path)
        shutil.copyfile(top_path, output)
        note = "%s contained as in %s (merged by the flow)" % (LINK, relative(link_path))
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


def write_sdc(level, mode, output):
    lines = ["# %s, %s mode: written by scripts/handoff.py from %s, in the order sign-off reads them"
             % (level, mode["name"], " and ".join(mode["sdc"])), ""]
    for key, value in mode.get("vars", {}).items():
        lines.append("set %s %s" % (key, value))
    for path in mode["sdc"]:
        lines += ["", "# %s" % path, ""]
        lines += open(os.path.join(ROOT, path)).read().rstrip("\n").splitlines()
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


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


def write_manifest(folder, entries, sources, notes, revision, threads, openroad):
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
    lines += ["", "%-11s %-8s %-8s %-34s %13s  %s" % ("level", "kind", "view", "file", "bytes", "sha256")]
    for entry in files:
        view = entry.get("corner") or entry.get("mode") or ""
        lines.append("%-11s %-8s %-8s %-34s %13s  %s" % (entry["level"], entry["kind"], view, entry["file"],
                                                         "{:,}".format(entry["bytes"]), entry["sha256"]))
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
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    os.chdir(ROOT)
    args.link_out = os.path.abspath(args.link_out)
    args.top_out = os.path.abspath(args.top_out)
    out = os.path.abspath(args.out)
    started = datetime.datetime.now()
    revision = (git("rev-parse", "HEAD").strip(),
                [line for line in git("status", "--porcelain").splitlines() if line.strip()])

    # Inputs, and their views no older than the database they come from
    link_file = functools.partial(os.path.join, args.link_out)
    top_file = functools.partial(os.path.join, args.top_out)
    link_views = [link_file(LINK + ".lef")] + [link_file("%s_%s.lib" % (LINK, corner)) for corner in CORNERS]
    inputs = [(link_file("final." + kind), "final-link") for kind in ("odb", "gds", "v", "spef")]
    inputs += [(path, "views-link") for path in link_views]
    inputs += [(top_file("final." + kind), "final-top") for kind in ("odb", "gds", "v", "spef")]
    check_inputs(inputs)
    check_newer(link_file("final.odb"), [link_file("final." + kind) for kind in ("gds", "v", "spef")], "final-link")
    check_newer(link_file("final.odb"), link_views, "views-link")
    check_newer(top_file("final.odb"), [top_file("final." + kind) for kind in ("gds", "v", "spef")], "final-top")
    before = {path: stamp(path) for path, _ in inputs}
    modes = {level: mode_sdcs(level) for level in (LINK, TOP)}
    for level, path in ((LINK, link_file("final.v")), (TOP, top_file("final.v"))):
        require_text(path, r"^module\s+%s\b" % level, "a netlist of " + level)
    for level, path in ((LINK, link_file("final.spef")), (TOP, top_file("final.spef"))):
        require_text(path, r'^\*DESIGN\s+"?%s"?\s*$' % level, "a SPEF of " + level)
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
    for level in (LINK, TOP):
        os.makedirs(os.path.join(partial, level))
    os.makedirs(logs)
    entries = []

    def add(level, kind, name, source, corner=None, mode=None, note=""):
        entry = {"level": level, "kind": kind, "file": "%s/%s" % (level, name), "source": source}
        if corner:
            entry["corner"] = corner
        if mode:
            entry["mode"] = mode
        if note:
            entry["note"] = note
        entries.append(entry)

    # Partition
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

    # Netlists, parasitics and constraints of both levels
    for level, source in ((LINK, args.link_out), (TOP, args.top_out)):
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
            name = "%s_%s.sdc" % (level, mode)
            write_sdc(level, modes[level][mode], os.path.join(folder, name))
            add(level, "sdc", name, " ".join(modes[level][mode]["sdc"]), mode=mode)

    # The flow may be rewriting the databases beside this run
    changed = [relative(path) for path, _ in inputs if stamp(path) != before[path]]
    if changed:
        fail(TAG, "inputs changed while the hand-off ran: %s" % ", ".join(changed))

    sources = [{"level": level, "path": relative(path), "sha256": sha256(path)}
               for level, path in ((LINK, link_file("final.odb")), (TOP, top_file("final.odb")))]
    notes = {
        "parasitics": "ASAP7 has one RC set, so each level has one extraction (the flow's final.spef). Its ss, "
                      "tt and ff files are that one file under three names.",
        "constraints": "Each SDC joins the sign-off's pair for its mode, case analysis first, with the mode's "
                       "variables set at its head. Port budgets count from the mean clock arrival through "
                       "at_mean_arrival, so /opt/signoff/sdc.tcl must be readable, as in sign-off.",
        "timing views": "Liberty of both levels is written in one session a corner, with the flow constraints "
                        "(functional periods, scan_en and test_mode free) and propagated clocks.",
    }
    files = write_manifest(partial, entries, sources, notes, revision, args.threads, args.openroad)
    shutil.rmtree(out, ignore_errors=True)
    os.rename(partial, out)

    total = sum(entry["bytes"] for entry in files)
    seconds = (datetime.datetime.now() - started).total_seconds()
    print("%s: %d files, %.1f MB in %s, %.0f s (logs in %s)"
          % (TAG, len(files), total / 1e6, relative(out), seconds, relative(logs)))


if __name__ == "__main__":
    main()
