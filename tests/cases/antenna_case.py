#!/usr/bin/env python3
"""Write a GDS with one gate under a 2000 um2 Metal1 plate and no diode."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


# gate: GatPoly across Activ, 0.13 x 0.5 um
box(1, 0.0, 0.0, 1.0, 0.5)
box(5, 0.435, -0.2, 0.565, 1.2)
box(5, 0.3, 0.9, 0.7, 1.3)

# contact on the poly off the active, and the plate
box(6, 0.42, 1.02, 0.58, 1.18)
box(8, 0.3, 0.9, 100.3, 20.9)

layout.write(sys.argv[1])
