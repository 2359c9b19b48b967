"""Writes gds_shape_outside.gds: one NWell box (layer 31/0) that crosses the west edge of a 10 x 10 um die."""
import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("outside")
top.shapes(layout.layer(31, 0)).insert(db.DBox(-0.24, 2.0, 3.0, 5.0))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_shape_outside.gds"), options)
