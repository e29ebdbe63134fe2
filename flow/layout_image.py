# ============================================================================
# layout_image.py: PNG of a placed DEF, drawn by KLayout
# ============================================================================

# klayout -zz -rd layout=FILE.def -rd lefs=A.lef,B.lef -rd png=FILE.png -r flow/layout_image.py

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [name for name in lefs.split(",") if name]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# Macros, cells, taps and pins each on a layer of their own
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {
    "die": picture.layer(1, 0, "die"),
    "macro": picture.layer(2, 0, "macro"),
    "cell": picture.layer(3, 0, "cell"),
    "tap": picture.layer(4, 0, "tap"),
    "pin": picture.layer(5, 0, "pin"),
}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if box.area() * source.dbu * source.dbu > 100:
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)
for index in source.layer_indexes():
    if ".PIN" in source.get_info(index).to_s() and not source.get_info(index).to_s().startswith(("M8", "M9")):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(400, 400))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = top.name
styles = [("die", 0x000000, 1), ("tap", 0xbdbdbd, 0), ("cell", 0x1e88e5, 0), ("macro", 0xe53935, 2), ("pin", 0x2e7d32, 0)]
for name, colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither if name != "die" else 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("width", 2400)), int(globals().get("height", 1800)))
