"""Bad input of the strict antenna check: one gate whose input joins a 120 um2 Metal2 plate
through Metal1 with no diffusion on its net, a ratio of about 920 against the kit's 200.

Generated at run time by `make antenna-strict-fails`:
    $PYTHON_EXE tests/cases/antenna_strict/make_bad.py OUT.gds
Layer numbers are the kit's drawing layers (Activ 1, GatPoly 5, Cont 6, Metal1 8, Metal2 10, Via1 19).
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 2.0, 1.0)      # Activ: the transistor, its source and drain left unconnected
box(5, 0.9, -0.3, 1.03, 2.2)    # GatPoly across it: a gate of 0.13 by 1.0 um
box(5, 0.7, 1.6, 1.23, 2.2)     # poly landing for the contact, off the Activ
box(6, 0.88, 1.8, 1.04, 1.96)   # Cont
box(8, 0.7, 1.6, 1.3, 2.2)      # Metal1
box(19, 0.9, 1.8, 1.09, 1.99)   # Via1
box(10, 0.5, 1.5, 60.5, 3.5)    # Metal2 plate, 120 um2
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}: one gate of 0.13 um2 under a 120 um2 Metal2 plate, no diode")
