#!/usr/bin/env python3
"""Writes the antenna check's bad case: one gate of 0.13 x 1 um on Activ,
its poly contacted on the field to a Metal1 plate of 1 x 100 um and no
diode, a ratio of about 770 against the deck's 200 without diode.
Layers as in the kit's deck: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
um = lambda *values: [round(value * 1000) for value in values]
shapes = {
    (1, 0): [(0.0, 0.0, 0.6, 1.0)],           # Activ
    (5, 0): [(0.235, -0.2, 0.365, 1.6)],      # GatPoly across it, out to the field
    (6, 0): [(0.21, 1.3, 0.37, 1.46)],        # Cont on the poly, off the Activ
    (8, 0): [(0.15, 1.25, 1.15, 101.25)],     # Metal1 plate over the contact
}
for (layer, datatype), boxes in shapes.items():
    index = layout.layer(layer, datatype)
    for box in boxes:
        top.shapes(index).insert(db.Box(*um(*box)))
layout.write(sys.argv[1])
