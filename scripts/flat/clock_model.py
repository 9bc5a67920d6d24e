"""Compares the clock tree paths of the top's timing models with the
insertion that the flat clock check found (scripts/flat/clock.tcl), at
every corner and for every clock:

    python3 scripts/flat/clock_model.py \
        --model slow=build/dmap_top/views/dmap_top_slow.lib \
        --log slow=build/checks2/flat/clock_slow_func.log \
        --log slow=build/checks2/flat/clock_slow_shift.log \
        --model typ=... --log typ=... ...

Each model's min_clock_tree_path at a clock pin must equal the earliest
insertion of that clock in the corner's logs (the least over the modes) and
its max_clock_tree_path the latest (the greatest), within 0.001 ns. Both
come from the same layout at the model's corner, with no derates. A corner
without a log, a log without a clock's line, a clock of the logs that the
model lacks, a clock pin of the model without both paths, or a line that
does not parse fails.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "lib"))
import liberty  # noqa: E402

TOLERANCE = 0.001
LINE = re.compile(r"^insertion (\S+) (earliest|latest) (-?[0-9.]+) ns at (\S+) \((\d+) sinks\)$")


def stop(message):
    print(f"FAIL clock model: {message}")
    sys.exit(1)


def flat_insertion(path):
    """{clock: {"earliest": (value, pin), "latest": (value, pin)}} of one log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"{path}: {error}")
    figures = {}
    for line in lines:
        if not line.startswith("insertion "):
            continue
        match = LINE.match(line)
        if not match:
            stop(f"{path}: cannot read '{line}'")
        clock, side, value, pin, _ = match.groups()
        if side in figures.setdefault(clock, {}):
            stop(f"{path} has two '{side}' lines for {clock}")
        figures[clock][side] = (float(value), pin)
    if not figures:
        stop(f"{path} has no insertion line")
    for clock, sides in figures.items():
        for side in ("earliest", "latest"):
            if side not in sides:
                stop(f"{path} has no '{side}' line for {clock}")
    return figures


def model_paths(path):
    """{clock: {"min_clock_tree_path": value, "max_clock_tree_path": value}}
    of every pin of the model that has a clock tree path."""
    try:
        library = liberty.parse(open(path).read())
    except (OSError, liberty.LibertyError) as error:
        stop(f"{path}: {error}")
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        stop(f"{path} holds {len(cells)} cells")
    clocks = {}
    for pin in liberty.pins_of(cells[0]):
        name = liberty.unquote(pin[1][0])
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = liberty.attribute(timing, "timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            values = [value for table in timing[3] if table[0] in ("cell_rise", "cell_fall")
                      for value in liberty.table_numbers(table)]
            if not values:
                stop(f"{path}: {name} {kind} has no value")
            if kind in clocks.setdefault(name, {}):
                stop(f"{path}: {name} has two {kind} arcs")
            clocks[name][kind] = min(values) if kind.startswith("min") else max(values)
    for name, paths in clocks.items():
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind not in paths:
                stop(f"{path}: {name} has no {kind}")
    if not clocks:
        stop(f"{path} has no clock tree path")
    return clocks


def pairs(items, what):
    result = {}
    for item in items:
        corner, sep, path = item.partition("=")
        if not sep or not corner or not path:
            stop(f"--{what} {item}: not CORNER=PATH")
        result.setdefault(corner, []).append(path)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, help="CORNER=the top's model of that corner")
    parser.add_argument("--log", action="append", required=True, help="CORNER=a flat clock log of that corner")
    args = parser.parse_args()
    models = pairs(args.model, "model")
    logs = pairs(args.log, "log")
    for corner in logs:
        if corner not in models:
            stop(f"logs of corner {corner} but no model")
    failed = False
    checks = 0
    for corner, paths in models.items():
        if len(paths) != 1:
            stop(f"{len(paths)} models of corner {corner}")
        if corner not in logs:
            stop(f"no flat clock log of corner {corner}")
        model = model_paths(paths[0])
        flat = {}
        for log in logs[corner]:
            for clock, sides in flat_insertion(log).items():
                merged = flat.setdefault(clock, dict(sides))
                if sides["earliest"][0] < merged["earliest"][0]:
                    merged["earliest"] = sides["earliest"]
                if sides["latest"][0] > merged["latest"][0]:
                    merged["latest"] = sides["latest"]
        for clock in sorted(set(model) | set(flat)):
            if clock not in flat:
                stop(f"corner {corner}: the model's clock pin {clock} is in no flat log")
            if clock not in model:
                stop(f"corner {corner}: flat clock {clock} has no clock tree path in {paths[0]}")
            for kind, side in (("min_clock_tree_path", "earliest"), ("max_clock_tree_path", "latest")):
                value, pin = flat[clock][side]
                difference = model[clock][kind] - value
                verdict = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
                failed |= verdict == "FAIL"
                checks += 1
                print(f"{verdict} clock model {corner} {clock} {kind} {model[clock][kind]:.4f} ns, "
                      f"flat {side} {value:.4f} ns at {pin} ({difference:+.4f} ns)")
    print(f"clock model: {checks} paths compared at {len(models)} corner{'s' if len(models) > 1 else ''}, "
          f"{'some' if failed else 'none'} more than {TOLERANCE} ns from the flat layout")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
