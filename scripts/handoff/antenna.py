import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="the level's routed database")
parser.add_argument("--lef", required=True, help="the level's abstract from write_abstract_lef")
parser.add_argument("--out", required=True, help="the abstract with antenna data")
parser.add_argument("--macro-lef", action="append", default=[],
                    help="LEF whose antenna data replaces that of its masters in the database")
parser.add_argument("--report", help="each pin's figures and the instance pins they come from")
args = parser.parse_args()


def area_sum(pairs):
    return sum(area for area, layer in pairs)


# antenna data of macro pins from LEF text, {master: {pin: (gate, diff)}}
def lef_antenna(path):
    found = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            found[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
            found[macro][pin] = [0.0, 0.0]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "ANTENNAGATEAREA":
            found[macro][pin][0] += float(words[1])
        elif pin and words[0] == "ANTENNADIFFAREA":
            found[macro][pin][1] += float(words[1])
    return found


overrides = {}
for path in args.macro_lef:
    overrides.update(lef_antenna(path))

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()


def mterm_areas(mterm):
    master = mterm.getMaster().getName()
    if master in overrides:
        return tuple(overrides[master].get(mterm.getName(), (0.0, 0.0)))
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = area_sum(mterm.getDefaultAntennaModel().getGateArea())
    return gate, area_sum(mterm.getDiffArea())


# gate and diffusion area on each port's net, summed over its instance pins
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = diff = 0.0
    parts = []
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_gate, pin_diff = mterm_areas(mterm)
        gate += pin_gate
        diff += pin_diff
        parts.append((iterm.getInst().getName(), mterm.getName(), mterm.getMaster().getName(),
                      mterm.getIoType(), pin_gate, pin_diff))
    pins[bterm.getName()] = (bterm.getIoType(), gate, diff, parts)

# An input that reaches no gate, or an output without a driver's diffusion,
# is printed, since the chip's antenna check would then see nothing there.
missing = [name for name, (direction, gate, diff, parts) in sorted(pins.items())
           if (direction == "INPUT" and gate == 0.0) or (direction == "OUTPUT" and diff == 0.0)]
for name in missing:
    direction, gate, diff, parts = pins[name]
    reached = ", ".join(f"{inst}/{pin} ({master})" for inst, pin, master, *rest in parts) or "no instance pin"
    print(f"no antenna data: {direction.lower()} {name} reaches {reached}")

if args.report:
    with open(args.report, "w") as report:
        for name, (direction, gate, diff, parts) in sorted(pins.items()):
            report.write(f"{name} {direction.lower()} gate {gate:.4f} diff {diff:.4f}\n")
            for inst, pin, master, io_type, pin_gate, pin_diff in parts:
                report.write(f"  {inst}/{pin} {master} {io_type.lower()} gate {pin_gate:.4f} diff {pin_diff:.4f}\n")

# Each signal pin of the abstract gets its figures after its USE line, as
# the kit's cell LEF has them, on the layer of the pin's first shape.
lines = open(args.lef).read().split("\n")
written = []
seen = set()
index = 0
while index < len(lines):
    match = re.match(r"^  PIN (\S+)$", lines[index])
    if not match:
        written.append(lines[index])
        index += 1
        continue
    name = match.group(1)
    end = lines.index(f"  END {name}", index)
    body = lines[index:end + 1]
    index = end + 1
    if any(re.match(r"^\s+USE (POWER|GROUND) ;", line) for line in body):
        written.extend(body)
        continue
    if name not in pins:
        sys.exit(f"pin {name} of {args.lef} is not a port of {block.getName()} in {args.odb}")
    seen.add(name)
    layer = next(re.match(r"^\s+LAYER (\S+) ;", line).group(1) for line in body if re.match(r"^\s+LAYER \S+ ;", line))
    direction, gate, diff, parts = pins[name]
    antenna = []
    if diff > 0.0:
        antenna.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
    if gate > 0.0:
        antenna.append("    ANTENNAMODEL OXIDE1 ;")
        antenna.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
    after = next(position for position, line in enumerate(body) if re.match(r"^\s+USE ", line)) + 1
    written.extend(body[:after] + antenna + body[after:])

unlisted = sorted(set(pins) - seen)
if unlisted:
    sys.exit(f"ports of {block.getName()} without a pin in {args.lef}: {' '.join(unlisted)}")

with open(args.out, "w") as out:
    out.write("\n".join(written))
inputs = sum(1 for direction, *rest in pins.values() if direction == "INPUT")
print(f"antenna data on {len(seen)} pins of {block.getName()} ({inputs} inputs), {len(missing)} without")
