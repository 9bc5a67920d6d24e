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


def hand_off_items(level):
    """(hand-off name, view it is copied from or None, what wrote it)"""
    views = f"{level}/views"
    copied = "; make handoff copies it"
    yield (f"{level}.gds", f"{views}/{level}.gds",
           "make final: flow/lib/gds.py streams final.def with the kit's cell GDS and the macros' GDS" + copied)
    yield (f"{level}.v", f"{views}/{level}.v", "make final: write_verilog in flow/lib/final.tcl" + copied)
    yield (f"{level}.lef", None,
           "make views: write_abstract_lef in flow/lib/views.tcl; make handoff adds the antenna data with "
           "scripts/handoff/antenna.py")
    for corner in CORNERS:
        yield (f"{level}_{corner}.lib", f"{views}/{level}_{corner}.lib",
               f"make views: written by OpenSTA write_timing_model in flow/lib/timing_model.tcl, CORNER={corner}, "
               "then edited by flow/lib/bound_model.py from the boundary figures of the func and shift modes: "
               "setup, hold and clock-to-output values with the derates in them, a longest and a shortest path arc "
               "at each output, clock tree paths from every sink's insertion"
               + (" in the flat layout of both levels (scripts/flat/insertion.tcl)" if level == "dmap_top" else "")
               + ", recovery checks of the resets that give the level's slack under its set_max_delay "
               "-ignore_clock_latency bound, one set for each mode by test_mode and scan_en"
               + "; the chip applies no derate to its arcs"
               + copied)
    for corner in CORNERS:
        yield (f"{level}_{corner}.spef", f"{views}/{level}_{corner}.spef",
               f"make final: flow/lib/extract.tcl on final.odb, capacitance scaled for {corner}" + copied)
    for mode in MODES:
        yield (f"{level}.{mode}.sdc", None,
               f"make handoff: write_sdc in scripts/handoff/sdc.tcl after constraints/{level}.{mode}.sdc "
               "is read on final.odb with its slow and fast parasitics and the clocks propagated")


def needed(level):
    """files under the build root that the hand-off of a level reads"""
    files = [f"{level}/final.odb", f"{level}/final_slow.spef", f"{level}/final_fast.spef", f"{level}/views/{level}.lef",
             f"{level}/views/views.sha256"]
    files += [view for name, view, writer in hand_off_items(level) if view]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# Every view must exist and be no older than the database, and the hashes
# that make views wrote must still hold.
def collect(build_root, out, levels):
    problems = []
    for level in levels:
        for name in needed(level):
            if not os.path.isfile(os.path.join(build_root, name)):
                problems.append(f"missing view {os.path.join(build_root, name)} (make views LEVEL={level})")
    if not problems:
        for level in levels:
            database = os.path.join(build_root, level, "final.odb")
            for name in needed(level):
                path = os.path.join(build_root, name)
                if name.startswith(f"{level}/views/") and os.path.getmtime(path) < os.path.getmtime(database):
                    problems.append(f"{path} is older than {database} (make views LEVEL={level})")
            views = os.path.join(build_root, level, "views")
            for line in open(os.path.join(views, "views.sha256")):
                digest, name = line.split()
                if sha256(os.path.join(views, name)) != digest:
                    problems.append(f"{os.path.join(views, name)} differs from views.sha256 (make views LEVEL={level})")
    for problem in problems:
        print(f"FAIL handoff: {problem}")
    if problems:
        sys.exit(1)

    os.makedirs(out, exist_ok=True)
    for level in levels:
        for name, view, writer in hand_off_items(level):
            if view:
                shutil.copyfile(os.path.join(build_root, view), os.path.join(out, name))
    print(f"views of {' '.join(levels)} copied to {out}")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def write(build_root, out, levels):
    expected = {name for level in levels for name, view, writer in hand_off_items(level)}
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
    for level in levels:
        path = os.path.join(build_root, level, "final.odb")
        databases[level] = sha256(path)
        lines += ["[[database]]", f"level = {quoted(level)}", f"file = {quoted(f'{level}/final.odb')}",
                  f"sha256 = {quoted(databases[level])}", "written_by = \"make final: flow/lib/final.tcl\"", ""]
    for level in levels:
        for name, view, writer in hand_off_items(level):
            lines += ["[[file]]", f"name = {quoted(name)}", f"sha256 = {quoted(sha256(os.path.join(out, name)))}",
                      f"written_by = {quoted(writer)}"]
            if name.endswith(".lef"):
                abstract = f"{level}/views/{level}.lef"
                lines.append(f"from = {{ file = {quoted(abstract)}, sha256 = "
                             f"{quoted(sha256(os.path.join(build_root, abstract)))} }}")
            if name.endswith(".sdc"):
                sources = [f"constraints/{name}", f"constraints/{level}.common.sdc"]
                lines.append("from = [" + ", ".join(
                    f"{{ file = {quoted(source)}, sha256 = {quoted(sha256(source))} }}" for source in sources) + "]")
            lines += [f"database = {quoted(f'{level}/final.odb')}", f"database_sha256 = {quoted(databases[level])}", ""]
    with open(os.path.join(out, "MANIFEST"), "w") as manifest:
        manifest.write("\n".join(lines))
    print(f"MANIFEST: {len(expected)} files, checkout {git('rev-parse', '--short', 'HEAD')}, tree "
          f"{'modified' if changed else 'clean'}")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("collect", "write"))
parser.add_argument("build_root")
parser.add_argument("out")
parser.add_argument("levels", nargs="+")
args = parser.parse_args()
{"collect": collect, "write": write}[args.step](args.build_root, args.out, args.levels)
