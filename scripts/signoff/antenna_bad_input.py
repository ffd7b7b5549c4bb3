"""Writes three small GDS files for antenna_strict.sh: one n-channel gate
whose poly joins a Metal1 plate of 10 x 10 um (a ratio of about 1,000 to the
gate's 0.1 um2), the same gate with a plate of 1 x 1 um (about 10), and the
large plate again with a diode of 1 um2 that only Metal2 joins to it. The
first and third must fail the check and the second must pass it. The kit's
own deck passes the third, since the diode is on the net.

Usage: $PYTHON_EXE antenna_bad_input.py OUTDIR
"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write(path, plate_um, late_diode=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0.0, 0.0, 1.0, 0.5)          # the transistor's diffusion
    box(GATPOLY, 0.4, -0.3, 0.6, 1.6)       # gate 0.2 x 0.5 um, poly on into the field
    box(GATPOLY, 0.25, 1.1, 0.75, 1.6)      # poly landing for the contact
    box(CONT, 0.42, 1.27, 0.58, 1.43)       # one contact on the field poly
    box(METAL1, 0.5 - plate_um / 2, 1.35 - plate_um / 2, 0.5 + plate_um / 2, 1.35 + plate_um / 2)
    if late_diode:
        box(ACTIV, 10.0, 1.0, 11.0, 2.0)        # the diode's diffusion, 1 um2
        box(CONT, 10.42, 1.42, 10.58, 1.58)
        box(METAL1, 10.2, 1.2, 10.8, 1.8)       # the diode's own Metal1, apart from the plate
        box(VIA1, 10.41, 1.41, 10.60, 1.60)
        box(VIA1, 5.0, 1.26, 5.19, 1.45)        # on the plate
        box(METAL2, 4.9, 1.1, 10.8, 1.8)        # Metal2 joins the plate to the diode
    layout.write(path)


out = sys.argv[1]
write(f"{out}/antenna_bad.gds", 10.0)
write(f"{out}/antenna_good.gds", 1.0)
write(f"{out}/antenna_late_diode.gds", 10.0, late_diode=True)
