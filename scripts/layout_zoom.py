# Usage: $PYTHON_EXE scripts/layout_zoom.py GDS X0 Y0 X1 Y1 PNG (a window of the GDS in um, drawn flat)
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# GDS layer, fill and frame colour
STYLE = [
    ((1, 0), 0x40c040),   # Activ
    ((5, 0), 0xe04040),   # GatPoly
    ((6, 0), 0x202020),   # Cont
    ((8, 0), 0x4040ff),   # Metal1
    ((19, 0), 0x000000),  # Via1
    ((10, 0), 0xe040e0),  # Metal2
    ((29, 0), 0x404040),  # Via2
    ((30, 0), 0x00b0b0),  # Metal3
    ((49, 0), 0x808080),  # Via3
    ((50, 0), 0xb0b000),  # Metal4
]

gds, *window, png = sys.argv[1:]
x0, y0, x1, y1 = map(float, window)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for (layer, datatype), color in STYLE:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 5
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(png, 900, 600)
