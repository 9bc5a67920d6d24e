"""Bad input for make check-models-faults: a copy of a built timing model
with one hold arc made longer by hand. The shortest-path clock-to-output arc
of dmap_channel's tx_data[5] (the arc that a chip's hold check at that
output reads) gets 0.050 ns more in both its rise and fall tables, which
makes the model 0.050 ns optimistic in hold there. Prints the line that the
comparison must then report.

    python3 tests/cases/model_hold_longer.py MODEL.lib OUT.lib
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "lib"))
import liberty  # noqa: E402

PORT = "tx_data[5]"
LONGER = 0.050

source, target = sys.argv[1:3]
library = liberty.parse(open(source).read())
changed = 0
for pin in liberty.pins_of(next(child for child in library[3] if child[0] == "cell")):
    if liberty.unquote(pin[1][0]) != PORT:
        continue
    for timing in pin[3]:
        if timing[0] == "timing" and liberty.attribute(timing, "min_delay_flag") == "true":
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    liberty.set_table_numbers(table, [value + LONGER for value in liberty.table_numbers(table)])
                    changed += 1
if changed != 2:
    print(f"no shortest-path arc with rise and fall tables at {PORT} in {source}")
    sys.exit(1)
with open(target, "w") as out:
    out.write(liberty.text_of(library))
print(f"{PORT}: shortest-path clock-to-output {LONGER:.3f} ns longer in {target}")
print(f"expect: optimistic {PORT} hold")
