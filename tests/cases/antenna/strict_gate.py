"""Writes the GDS cases of `make check-antenna-gds-faults`.

    strict_gate.py OUT_FOLDER

One transistor gate (0.2 x 1.0 um, 0.2 um2) with a Metal1 wire of 60 um2
(ratio 300, rule 200 without a diode), and a diffusion of 4 um2 that stands
for the net's driver:

- late_driver.gds: the diffusion joins the wire only through Metal2, so on
  Metal1 the gate sees the wire without the driver. The kit's deck counts
  the driver on every layer and passes; the strict check must fail with
  Ant.b_Metal1.
- early_driver.gds: the diffusion joins the wire on Metal1, so the strict
  check must pass.
- standing.gds: as late_driver.gds with a wire 0.14 um wide (ratio 210), over
  the rule's 200 and within the 220 that the check lets stand, so it must
  pass and list the gate.

Layers are those of the kit's antenna deck: Activ 1/0, GatPoly 5/0,
Cont 6/0, Metal1 8/0, Metal2 10/0, Via1 19/0.
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def write(path, late, width=0.2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # the gate: active 2.0 x 1.0, poly 0.2 wide across it, contacted on the field
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.9, -0.4, 1.1, 1.8)
    box(GATPOLY, 0.8, 1.4, 1.2, 1.8)
    box(CONT, 0.92, 1.52, 1.08, 1.68)
    box(METAL1, 0.8, 1.45, 1.2, 1.75)
    # the gate's Metal1 wire: 300 um long, WIDTH wide
    box(METAL1, 1.0, 1.45, 301.0, 1.45 + width)
    # the driver's diffusion, 2 x 2 um, at the far end of the wire
    box(ACTIV, 302.0, 4.0, 304.0, 6.0)
    box(CONT, 302.92, 4.92, 303.08, 5.08)
    box(METAL1, 302.8, 4.8, 303.2, 5.2)
    if late:
        # driver pad to the wire's end by Metal2 only
        box(VIA1, 302.905, 4.905, 303.095, 5.095)
        box(VIA1, 300.405, 1.455, 300.595, 1.645)
        box(METAL2, 300.3, 1.35, 300.7, 5.2)
        box(METAL2, 300.3, 4.8, 303.2, 5.2)
    else:
        # driver pad to the wire's end on Metal1
        box(METAL1, 300.8, 1.45, 301.2, 5.2)
        box(METAL1, 300.8, 4.8, 303.2, 5.2)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        print("usage: strict_gate.py OUT_FOLDER")
        return 1
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "late_driver.gds"), True)
    write(os.path.join(out, "early_driver.gds"), False)
    write(os.path.join(out, "standing.gds"), True, 0.14)
    print(f"antenna cases written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
