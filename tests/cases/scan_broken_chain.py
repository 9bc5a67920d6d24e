#!/usr/bin/env python3
# Faults for the scan shift check on the partition's netlist, both on the
# middle flop of chain 2 (sys_clk):
#   enable  its scan enable is tied low, so the chain takes functional data
#           in shift mode
#   clock   it takes the clock of chain 0's middle flop (odu_clk), so the
#           chain still shifts but crosses domains
# scan_broken_chain.py NETLIST OUT FAULT MODELS

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "scanshift"))
from scanshift import Netlist, parse  # noqa: E402

netlist_path, out, fault, models = sys.argv[1:5]
netlist = Netlist(parse([netlist_path]), parse(sorted(Path(models).glob("*.v")), ports_only=True))


def middle_flop(chain):
    _, flops, _ = netlist.trace("dmap_channel", f"scan_out[{chain}]")
    return flops[len(flops) // 2][0]


# the instance's text, from its cell name to the closing parenthesis
def instance(text, name):
    written = name + " " if name.startswith("\\") else name
    found = re.search(r"\bsg13g2_sdf\w+\s+" + re.escape(written) + r"\s*\((?:(?!\);).)*\);", text, re.S)
    if not found:
        sys.exit(f"no scan flop {name} in {netlist_path}")
    return found


def pin(text, name):
    found = re.search(rf"\.{name}\(([^)]*)\)", text)
    if not found:
        sys.exit(f"no pin {name}")
    return found


text = Path(netlist_path).read_text()
target = middle_flop(2)
found = instance(text, target)
body = found.group(0)
if fault == "enable":
    sce = pin(body, "SCE")
    body = body[:sce.start(1)] + "1'b0" + body[sce.end(1):]
elif fault == "clock":
    other = pin(instance(text, middle_flop(0)).group(0), "CLK").group(1)
    clk = pin(body, "CLK")
    body = body[:clk.start(1)] + other + body[clk.end(1):]
else:
    sys.exit(f"unknown fault {fault}")
Path(out).write_text(text[:found.start()] + body + text[found.end():])
print(f"{target}: {fault} fault planted")
