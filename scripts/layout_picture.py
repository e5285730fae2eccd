import os

import pya

lef_files = lefs.split()
width_px = int(globals().get("width", 600))

# READ
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

view = pya.LayoutView()
view.load_layout(design, options, True)
layout = view.cellview(0).layout()

# LAYERS
# Cell and macro outlines show the placement density, with the pins on top.
styles = {
    "OUTLINE": (0x909090, 0x909090, 1),
    "Metal2.PIN": (0xff0000, 0xff0000, 0),
    "Metal3.PIN": (0x0000ff, 0x0000ff, 0),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = info.name or f"{info.layer}/{info.datatype}"
    if key not in styles:
        continue
    frame, fill, stipple = styles[key]
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = stipple
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.max_hier()

# PICTURE
box = layout.top_cell().dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(png, width_px, height_px)
print(f"wrote {png} ({width_px} x {height_px})")
