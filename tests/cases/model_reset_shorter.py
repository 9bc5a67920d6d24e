"""Bad input for make check-models-faults: a copy of a built timing model
with the functional mode's recovery checks of sys_rst_n made shorter by
hand. Each setup check of dmap_channel's sys_rst_n whose condition holds in
func (test_mode and scan_en at 0) gets 0.050 ns less in its rise table,
which makes the model 0.050 ns optimistic under the reset's bound there.
Prints the line that the comparison must then report.

    python3 tests/cases/model_reset_shorter.py MODEL.lib OUT.lib
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "lib"))
import liberty  # noqa: E402

PORT = "sys_rst_n"
SHORTER = 0.050
FUNC = "!scan_en & !test_mode"

source, target = sys.argv[1:3]
library = liberty.parse(open(source).read())
changed = 0
for pin in liberty.pins_of(next(child for child in library[3] if child[0] == "cell")):
    if liberty.unquote(pin[1][0]) != PORT:
        continue
    for timing in pin[3]:
        if (timing[0] == "timing" and liberty.attribute(timing, "timing_type") == "setup_rising"
                and liberty.attribute(timing, "when") == FUNC):
            for table in timing[3]:
                if table[0] == "rise_constraint":
                    liberty.set_table_numbers(table, [value - SHORTER for value in liberty.table_numbers(table)])
                    changed += 1
if changed == 0:
    print(f"no functional setup check with a rise table at {PORT} in {source}")
    sys.exit(1)
with open(target, "w") as out:
    out.write(liberty.text_of(library))
print(f"{PORT}: {changed} functional recovery checks {SHORTER:.3f} ns shorter in {target}")
print(f"expect: optimistic {PORT} setup")
