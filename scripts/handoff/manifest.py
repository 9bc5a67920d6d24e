import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

ANTENNA_NOTE = (
    "write_abstract_lef gives no antenna data, so scripts/handoff/antenna.py adds it to each signal pin from "
    "final.odb: ANTENNAGATEAREA is the sum of the ANTENNAGATEAREA (oxide model OXIDE1) of every instance pin on the "
    "pin's net, and ANTENNADIFFAREA the sum of their ANTENNADIFFAREA, which is the driver's for an output and the "
    "antenna diodes' for an input. Figures come from the LEF of each master as the database holds it, and for "
    "dmap_channel instances from the hand-off dmap_channel.lef. An input that reaches no instance pin gets none. "
    "No ANTENNAPARTIALMETALAREA is given."
)


# The top with release 1.4's patch (make top-eco) keeps the name dmap_top.
def targets(eco):
    return ("make top-eco", "make top-eco") if eco else ("make final", "make views")


def hand_off_items(level, eco):
    """(hand-off name, view it is copied from within the level's folder or None, what wrote it)"""
    final, views = targets(eco)
    netlist_writer = "flow/lib/final.tcl"
    copied = "; make handoff copies it"
    yield (f"{level}.gds", f"views/{level}.gds",
           f"{final}: flow/lib/gds.py streams final.def with the kit's cell GDS and the macros' GDS" + copied)
    yield (f"{level}.v", f"views/{level}.v", f"{final}: write_verilog in {netlist_writer}" + copied)
    yield (f"{level}.lef", None,
           f"{views}: write_abstract_lef in flow/lib/views.tcl; make handoff adds the antenna data with "
           "scripts/handoff/antenna.py")
    for corner in CORNERS:
        yield (f"{level}_{corner}.lib", f"views/{level}_{corner}.lib",
               f"{views}: written by OpenSTA write_timing_model in flow/lib/timing_model.tcl, CORNER={corner}, "
               "then edited by flow/lib/bound_model.py from the boundary figures of the func and shift modes: "
               "setup, hold and clock-to-output values with the derates in them, a longest and a shortest path arc "
               "at each output, clock tree paths from every sink's insertion"
               + (" in the flat layout of both levels (scripts/flat/insertion.tcl)" if level == "dmap_top" else "")
               + ", recovery checks of the resets that give the level's slack under its set_max_delay "
               "-ignore_clock_latency bound, one set for each mode by test_mode and scan_en"
               + "; the chip applies no derate to its arcs"
               + copied)
    for corner in CORNERS:
        yield (f"{level}_{corner}.spef", f"views/{level}_{corner}.spef",
               f"{final}: flow/lib/extract.tcl on final.odb, capacitance scaled for {corner}" + copied)
    for mode in MODES:
        yield (f"{level}.{mode}.sdc", None,
               f"make handoff: write_sdc in scripts/handoff/sdc.tcl after constraints/{level}.{mode}.sdc "
               "is read on final.odb with its slow and fast parasitics and the clocks propagated")


def needed(level, eco):
    """files in the level's folder that its hand-off reads"""
    files = ["final.odb", "final_slow.spef", "final_fast.spef", f"views/{level}.lef", "views/views.sha256"]
    files += [view for name, view, writer in hand_off_items(level, eco) if view]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def remake(level, eco):
    return "make top-eco" if eco else f"make views LEVEL={level}"


# Every view must exist and be no older than the database, and the hashes
# that make views wrote must still hold.
def collect(build_root, out, folders, eco):
    problems = []
    for level, folder in folders.items():
        for name in needed(level, level in eco):
            if not os.path.isfile(os.path.join(folder, name)):
                problems.append(f"missing view {os.path.join(folder, name)} ({remake(level, level in eco)})")
    if not problems:
        for level, folder in folders.items():
            database = os.path.join(folder, "final.odb")
            for name in needed(level, level in eco):
                path = os.path.join(folder, name)
                if name.startswith("views/") and os.path.getmtime(path) < os.path.getmtime(database):
                    problems.append(f"{path} is older than {database} ({remake(level, level in eco)})")
            views = os.path.join(folder, "views")
            for line in open(os.path.join(views, "views.sha256")):
                digest, name = line.split()
                if sha256(os.path.join(views, name)) != digest:
                    problems.append(f"{os.path.join(views, name)} differs from views.sha256 "
                                    f"({remake(level, level in eco)})")
    for problem in problems:
        print(f"FAIL handoff: {problem}")
    if problems:
        sys.exit(1)

    os.makedirs(out, exist_ok=True)
    for level, folder in folders.items():
        for name, view, writer in hand_off_items(level, level in eco):
            if view:
                shutil.copyfile(os.path.join(folder, view), os.path.join(out, name))
    print(f"views of {' '.join(f'{level} ({folder})' for level, folder in folders.items())} copied to {out}")


def in_build(build_root, folder, name):
    return os.path.relpath(os.path.join(folder, name), build_root)


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def write(build_root, out, folders, eco):
    expected = {name for level in folders for name, view, writer in hand_off_items(level, level in eco)}
    present = set(os.listdir(out)) - {"MANIFEST"}
    problems = [f"{name} was not written" for name in sorted(expected - present)]
    problems += [f"{name} is not a hand-off item" for name in sorted(present - expected)]
    for problem in problems:
        print(f"FAIL handoff: {out}: {problem}")
    if problems:
        sys.exit(1)

    changed = git("status", "--porcelain")
    lines = [
        f"checkout_commit = {quoted(git('rev-parse', 'HEAD'))}",
        f"checkout_tree = {quoted('modified' if changed else 'clean')}",
        f"written = {quoted(datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ'))}",
        f"build_root = {quoted(os.path.abspath(build_root))}",
        f"antenna = {quoted(ANTENNA_NOTE)}",
        "",
    ]
    databases = {}
    for level, folder in folders.items():
        databases[level] = sha256(os.path.join(folder, "final.odb"))
        writer = ("make top-eco: flow/lib/final.tcl on the top with release 1.4's patch"
                  if level in eco else "make final: flow/lib/final.tcl")
        lines += ["[[database]]", f"level = {quoted(level)}",
                  f"file = {quoted(in_build(build_root, folder, 'final.odb'))}",
                  f"sha256 = {quoted(databases[level])}", f"written_by = {quoted(writer)}", ""]
    for level, folder in folders.items():
        for name, view, writer in hand_off_items(level, level in eco):
            lines += ["[[file]]", f"name = {quoted(name)}", f"sha256 = {quoted(sha256(os.path.join(out, name)))}",
                      f"written_by = {quoted(writer)}"]
            if name.endswith(".lef"):
                abstract = f"views/{level}.lef"
                lines.append(f"from = {{ file = {quoted(in_build(build_root, folder, abstract))}, sha256 = "
                             f"{quoted(sha256(os.path.join(folder, abstract)))} }}")
            if name.endswith(".sdc"):
                sources = [f"constraints/{name}", f"constraints/{level}.common.sdc"]
                lines.append("from = [" + ", ".join(
                    f"{{ file = {quoted(source)}, sha256 = {quoted(sha256(source))} }}" for source in sources) + "]")
            lines += [f"database = {quoted(in_build(build_root, folder, 'final.odb'))}",
                      f"database_sha256 = {quoted(databases[level])}", ""]
    with open(os.path.join(out, "MANIFEST"), "w") as manifest:
        manifest.write("\n".join(lines))
    print(f"MANIFEST: {len(expected)} files, checkout {git('rev-parse', '--short', 'HEAD')}, tree "
          f"{'modified' if changed else 'clean'}")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("collect", "write"))
parser.add_argument("build_root")
parser.add_argument("out")
parser.add_argument("levels", nargs="+", help="LEVEL, or LEVEL=FOLDER where the level's files are elsewhere")
parser.add_argument("--eco", action="append", default=[], help="a level whose folder holds the top with release 1.4's patch")
args = parser.parse_args()
folders = {}
for entry in args.levels:
    level, _, folder = entry.partition("=")
    folders[level] = folder or os.path.join(args.build_root, level)
{"collect": collect, "write": write}[args.step](args.build_root, args.out, folders, set(args.eco))
