"""Compares a clock's clock tree paths in the top's timing model with the
insertion that the flat clock check found (scripts/flat/clock.tcl):

    python3 scripts/flat/clock_model.py --clock-log build/checks/flat/clock.log \
        --model build/dmap_top/views/dmap_top_slow.lib [--clock sys_clk]

The model's min_clock_tree_path must equal the flat check's earliest
insertion and its max_clock_tree_path the latest, within 0.001 ns (the
check prints three decimals). Both come from the same layout at the slow
corner in func, with no derates. A missing line, pin or path fails.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "lib"))
import liberty  # noqa: E402

TOLERANCE = 0.001


def stop(message):
    print(f"FAIL clock model: {message}")
    sys.exit(1)


def flat_insertion(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"{path}: {error}")
    figures = {}
    for kind in ("earliest", "latest"):
        found = re.findall(rf"^{kind}\s+(-?[0-9.]+) ns at (\S+)$", text, re.M)
        if len(found) != 1:
            stop(f"{path} has {len(found)} '{kind}' lines, not 1")
        figures[kind] = (float(found[0][0]), found[0][1])
    return figures


def model_paths(path, clock):
    try:
        library = liberty.parse(open(path).read())
    except (OSError, liberty.LibertyError) as error:
        stop(f"{path}: {error}")
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        stop(f"{path} holds {len(cells)} cells")
    pins = [pin for pin in liberty.pins_of(cells[0]) if liberty.unquote(pin[1][0]) == clock]
    if len(pins) != 1:
        stop(f"{path} has no pin {clock}")
    paths = {}
    for timing in pins[0][3]:
        kind = liberty.attribute(timing, "timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [value for table in timing[3] if table[0] in ("cell_rise", "cell_fall")
                      for value in liberty.table_numbers(table)]
            if not values:
                stop(f"{path}: {clock} {kind} has no value")
            paths[kind] = min(values) if kind.startswith("min") else max(values)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in paths:
            stop(f"{path}: {clock} has no {kind}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-log", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--clock", default="sys_clk")
    args = parser.parse_args()
    flat = flat_insertion(args.clock_log)
    paths = model_paths(args.model, args.clock)
    failed = False
    for kind, side in (("min_clock_tree_path", "earliest"), ("max_clock_tree_path", "latest")):
        value, pin = flat[side]
        difference = paths[kind] - value
        verdict = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} clock model {args.clock} {kind} {paths[kind]:.3f} ns, flat {side} {value:.3f} ns "
              f"at {pin} ({difference:+.3f} ns)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
