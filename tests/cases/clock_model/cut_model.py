"""Writes the cases of make check-clock-model-faults: a model cut down to
the clock tree paths of some clock pins, and a flat clock log cut down to
the lines that the comparison and check-clock read.

    python3 tests/cases/clock_model/cut_model.py model FULL.lib NOTE CLOCK... > CASE.lib
    python3 tests/cases/clock_model/cut_model.py log FULL.log NOTE > CASE.log
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow", "lib"))
import liberty  # noqa: E402


def cut_model(path, note, clocks):
    library = liberty.parse(open(path).read())
    cell = [child for child in library[3] if child[0] == "cell"][0]
    pins = []
    for pin in liberty.pins_of(cell):
        if liberty.unquote(pin[1][0]) not in clocks:
            continue
        paths = [timing for timing in pin[3] if timing[0] == "timing"
                 and liberty.attribute(timing, "timing_type") in ("min_clock_tree_path", "max_clock_tree_path")]
        pins.append((pin[0], pin[1], [item for item in pin[2] if item[0] in ("direction", "clock")], paths))
    name = library[1][0]
    cut = ("library", library[1], [item for item in library[2] if item[0] == "time_unit"],
           [("cell", cell[1], [], pins)])
    print(f"/* {note}; written by tests/cases/clock_model/cut_model.py from the model {name} */")
    print("\n".join(liberty.write(cut)))


def cut_log(path, note):
    print(f"# {note}; written by tests/cases/clock_model/cut_model.py")
    for line in open(path).read().splitlines():
        if re.match(r"^(insertion |sys_clk |latest |earliest |slew |PASS |FAIL )", line):
            print(line)


if __name__ == "__main__":
    if sys.argv[1] == "model":
        cut_model(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif sys.argv[1] == "log":
        cut_log(sys.argv[2], sys.argv[3])
    else:
        sys.exit(f"no kind {sys.argv[1]}")
