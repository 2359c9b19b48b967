# Usage: BOXES=boxes.txt PNG=out.png $PYTHON_EXE scripts/layout_png.py (after scripts/layout_boxes.tcl)
import os, klayout.db as db, klayout.lay as lay
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("floorplan")
style = [("outline", 0xffffff, 0x000000, 1), ("blockage", 0xe8e8e8, 0xb0b0b0, 0), ("macro", 0xf2e6a0, 0x8a6d00, 0),
         ("cell", 0x2b5fa8, 0x2b5fa8, 0), ("pin", 0xd01010, 0xd01010, 0)]
layers = {name: picture.layer(i + 1, 0) for i, (name, *_) in enumerate(style)}
for line in open(os.environ["BOXES"]):
    kind, *xy = line.split()
    box = db.Box(*map(int, xy))
    if kind == "pin":
        box = box.enlarged(3000, 3000)
    canvas.shapes(layers[kind]).insert(box)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for i, (name, fill, frame, pattern) in enumerate(style):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (i + 1, index + 1)
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1400, 1000)
