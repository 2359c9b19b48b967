# Usage: BOXES=boxes.txt PNG=out.png $PYTHON_EXE scripts/layout_png.py (after scripts/layout_boxes.tcl)
import os
import klayout.db as db
import klayout.lay as lay

# LAYERS
# Name, legend text, fill, frame, dither pattern (0 solid, 1 hollow)
style = [
    ("space", None, 0xffffff, 0xffffff, 1),
    ("outline", None, 0xffffff, 0x000000, 1),
    ("blockage", None, 0xeeeeee, 0xb0b0b0, 0),
    ("macro", "SRAM", 0xf2e6a0, 0x8a6d00, 0),
    ("other", "tree, repair and scan buffers", 0xc8c8c8, 0xc8c8c8, 0),
    ("ingress", "ingress lanes", 0x2b8a3e, 0x2b8a3e, 0),
    ("crossbar", "crossbar and bank queues", 0x7048e8, 0x7048e8, 0),
    ("coarse", "coarse update", 0x1c7ed6, 0x1c7ed6, 0),
    ("trackers", "zone trackers", 0xe8590c, 0xe8590c, 0),
    ("fine", "fine update", 0x0ca678, 0x0ca678, 0),
    ("readout", "readout", 0xc2255c, 0xc2255c, 0),
    ("control", "frame control and registers", 0x495057, 0x495057, 0),
    ("added", "cells added by the ECO", 0x000000, 0x000000, 0),
    ("pin", "pins", 0xd01010, 0xd01010, 0),
    ("legend", None, 0x000000, 0x000000, 0),
]
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("floorplan")
layers = {name: picture.layer(i + 1, 0) for i, (name, *_) in enumerate(style)}

# SHAPES
outline = None
for line in open(os.environ["BOXES"]):
    kind, *xy = line.split()
    box = db.Box(*map(int, xy))
    if kind == "outline":
        outline = box
    if kind in ("pin", "added"):
        box = box.enlarged(3000, 3000)
    canvas.shapes(layers[kind]).insert(box)
if outline is None:
    raise SystemExit("no outline in " + os.environ["BOXES"])

# LEGEND
# One swatch per unit to the east of the die, labelled with the unit's name
swatch = outline.height() // 40
x = outline.right + 2 * swatch
y = outline.top - swatch
for name, text, *_ in style:
    if text is None:
        continue
    canvas.shapes(layers[name]).insert(db.Box(x, y - swatch, x + swatch, y))
    canvas.shapes(layers["legend"]).insert(db.Text(text, db.Trans(x + int(1.5 * swatch), y - swatch // 2)))
    y -= int(1.8 * swatch)
# An empty frame around die and legend, so that the picture holds the whole text
canvas.shapes(layers["space"]).insert(db.Box(outline.left, outline.bottom, x + 13 * swatch, outline.top))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(swatch * 0.8 * picture.dbu))
view.set_config("text-font", "0")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for i, (name, text, fill, frame, pattern) in enumerate(style):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (i + 1, index + 1)
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1800, 1000)
