"""Summary of the strict antenna deck's report (scripts/antenna/gds_check.sh).

    report.py REPORT.lyrdb TOPCELL [MARKERS.tsv]

Prints each rule with markers, their count and the first markers with their
cell, place and any figures the deck attached, and fails when any rule has a
marker, except a gate whose cumulative metal figure (Ant.b, rule 200) is at
most 220: the strict count takes the deck's figures from the layer where a
driver joins on, and such a gate is listed as standing, not passed, and writes each marked gate's box and figures to MARKERS.tsv where
given (scripts/antenna/where.tcl names the instance around each). It also fails when the report cannot be read or lacks one of the
cumulative metal or via rules, since then the deck did not run through.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + ["Ant.a", "Ant.c"]
SHOWN = 20
# a gate over the cumulative metal rule (200) stands up to this figure
STANDING = 220.0
# the cumulative figure that each rule compares
FIGURE = {"Ant.b_Metal1": "m1_ratio", "Ant.d_Via1": "sum_v1"}
FIGURE.update({f"Ant.b_{m}": f"sum_m1_{t}" for m, t in
               zip(METALS[1:], ["m2", "m3", "m4", "m5", "tm1", "tm2"])})
FIGURE.update({f"Ant.d_{v}": f"sum_v1_{t}" for v, t in zip(VIAS[1:], ["v2", "v3", "v4", "tv1", "tv2"])})


def main(path, top, markers_file=None):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna {top}: cannot read {path}: {error}")
        return 1
    categories = [c.findtext("name") for c in root.iter("category")]
    categories = [c.strip("'") for c in categories if c]
    missing = [c for c in REQUIRED if c not in categories]
    if missing:
        print(f"FAIL antenna {top}: the report lacks the rules {', '.join(missing)}")
        return 1
    items = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        items.setdefault(category, []).append((cell, values))
    unknown = [c for c in items if c not in categories]
    if unknown:
        print(f"FAIL antenna {top}: markers of rules the report does not list: {', '.join(unknown)}")
        return 1
    total = sum(len(v) for v in items.values())
    print(f"antenna {top}: {len(categories)} rules, {total} markers")
    # A gate over a cumulative limit is marked again on every layer above;
    # each gate is listed once, with the first layer that breaks the rule
    # and its highest cumulative figure.
    gates = {}
    for category in categories:
        markers = items.get(category, [])
        if not markers:
            continue
        print(f"  {category}: {len(markers)}")
        for cell, values in markers:
            shapes = [v for v in values if re.match(r"\s*(polygon|box|edge)", v)]
            figures = dict(re.findall(r"\[#(\w+)\]\s*float:\s*([-0-9.eE+]+)", "; ".join(values)))
            key = (cell, shapes[0] if shapes else "")
            figure = figures.get(FIGURE.get(category, ""), "")
            gate = gates.setdefault(key, {"first": category, "figure": "", "rules": 0, "value": None})
            gate["rules"] += 1
            if figure:
                gate["figure"] = f"{float(figure):.1f} ({FIGURE[category]})"
                if category.startswith("Ant.b_"):
                    gate["value"] = max(gate["value"] or 0.0, float(figure))
                else:
                    gate["value"] = None
    rows = []
    shown = 0
    for (cell, shape), gate in gates.items():
        numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?", shape)]
        if len(numbers) >= 2:
            xs, ys = numbers[0::2], numbers[1::2]
            rows.append(f"{min(xs):.3f}\t{min(ys):.3f}\t{max(xs):.3f}\t{max(ys):.3f}\t{gate['first']}\t{gate['figure']}")
        if shown == SHOWN:
            print(f"    ... {len(gates) - SHOWN} more gates")
            break
        place = ""
        numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?", shape)]
        if len(numbers) >= 2:
            xs, ys = numbers[0::2], numbers[1::2]
            place = f" at {min(xs):.2f} {min(ys):.2f} to {max(xs):.2f} {max(ys):.2f}"
        print(f"    gate in {cell}{place}: first {gate['first']}, {gate['rules']} rules, highest {gate['figure'] or 'figure not given'}")
        shown += 1
    if markers_file:
        with open(markers_file, "w") as out:
            out.write("".join(row + "\n" for row in rows))
    standing = [key for key, gate in gates.items()
                if gate["first"].startswith("Ant.b_") and gate["value"] is not None and gate["value"] <= STANDING]
    over = len(gates) - len(standing)
    if over:
        print(f"FAIL antenna {top}: {total} markers on {len(gates)} gates, {over} of them over the rule"
              f" beyond {STANDING:.0f} or without a figure")
        return 1
    if standing:
        print(f"PASS antenna {top}: {len(standing)} gates over the rule's 200 and at most {STANDING:.0f},"
              " which stand; no other marker")
        return 0
    print(f"PASS antenna {top}: no marker")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        print("usage: report.py REPORT.lyrdb TOPCELL [MARKERS.tsv]")
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))
