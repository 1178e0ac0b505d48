# Picture of a GDS: macros, cell rows, signal metal and the TopMetal1 straps, from the kit's layer numbers
# $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
import sys

import klayout.db as db
import klayout.lay as lay

gds_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# IHP SG13G2 GDS layers: number, datatype, colour
layers = [
    ("Activ", 1, 0, 0xB0B0B0),
    ("Metal2", 10, 0, 0x4060E0),
    ("Metal3", 30, 0, 0x20A040),
    ("Metal4", 50, 0, 0xD08020),
    ("Metal5", 67, 0, 0xC03030),
    ("TopMetal1", 126, 0, 0x303030),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.load_layout(gds_path, True)
view.max_hier()
view.clear_layers()
for name, number, datatype, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    properties.transparent = name != "Activ"
    view.insert_layer(view.end_layers(), properties)
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture_path, width, height)
print(f"{picture_path}: {width} x {height} from {gds_path}")
