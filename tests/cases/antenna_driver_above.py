"""Writes antenna_driver_above.gds: two gates, each on 300 um of Metal3.

The first net reaches a diffusion only through Metal4, which the kit's antenna deck takes as a diode
for the whole net, so only the strict copy flags its gate (about 800 on Metal3). The second has a
diffusion joined on Metal1 beside its gate and must pass both.
"""
import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_driver_above")
LAYERS = {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "m1": (8, 0), "v1": (19, 0), "m2": (10, 0),
          "v2": (29, 0), "m3": (30, 0), "v3": (49, 0), "m4": (50, 0)}


def box(name, x1, y1, x2, y2):
    top.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x1, y1, x2, y2))


def stack(x, y, vias):
    box("cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box("m1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    for via, metal in [("v1", "m2"), ("v2", "m3"), ("v3", "m4")][:vias]:
        box(via, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box(metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def gate(x, y):
    box("activ", x - 1, y, x + 1, y + 1)
    box("poly", x - 0.075, y - 0.3, x + 0.075, y + 1.6)
    box("poly", x - 0.3, y + 1.6, x + 0.3, y + 2.2)
    stack(x, y + 1.9, 2)
    box("m3", x - 0.2, y + 1.7, x + 300, y + 2.1)
    return x, y + 1.9


# UNPROTECTED
x, y = gate(5, 5)
box("activ", x + 299, y - 5, x + 301, y - 4)
stack(x + 300, y - 4.5, 3)
box("v3", x + 299.9, y - 0.1, x + 300.1, y + 0.1)
box("m4", x + 299.8, y - 4.7, x + 300.2, y + 0.2)

# PROTECTED
x, y = gate(5, 40)
box("activ", x - 4, y - 0.5, x - 2, y + 0.5)
stack(x - 3, y, 0)
box("m1", x - 3.2, y - 0.2, x, y + 0.2)

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_driver_above.gds"), options)
