# Picture of the routed layout

import os

import klayout.db as db
import klayout.lay as lay

# Show the signal layers M4 to M7, as the M8 and M9 mesh covers everything below it
SHOWN = {40: "M4", 50: "M5", 60: "M6", 70: "M7"}
COLORS = {40: 0x6080ff, 50: 0xd040d0, 60: 0x30b030, 70: 0xff4040}

view = lay.LayoutView()
view.load_layout(os.environ["LAYOUT_GDS"], True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
layout = view.cellview(0).layout()
for index in sorted(layout.layer_indexes(), key=lambda index: layout.get_info(index).layer):
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in SHOWN:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/0@1"
    props.name = SHOWN[info.layer]
    props.fill_color = COLORS[info.layer]
    props.frame_color = COLORS[info.layer]
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

# Keep the die's aspect in the picture
box = view.cellview(0).cell.dbbox()
width = int(os.environ["PICTURE_WIDTH"])
height = int(width * box.height() / box.width())
view.save_image(os.environ["PICTURE"], width, height)
print(f"Flow: wrote {os.environ['PICTURE']}")
