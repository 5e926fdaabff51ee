# ----------------------------------------------------------------
# layout_picture.py    PNG of a placed or routed DEF
# ----------------------------------------------------------------

# Run by klayout -zz with -rd def_file, lef_files (space separated),
# png_file, width (pixels) and wires (layers to show, may be empty).

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.max_hier()

# Cell outlines give the density, M4 the macro blockages, and the pin
# layers the port positions. Supply straps are left out.
styles = {
    "OUTLINE": (0x9a9a9a, 1),
    "M4":      (0x2f5f9f, 0),
    "M4.PIN":  (0x2f5f9f, 0),
    "M5.PIN":  (0xd03030, 0),
}
for layer in wires.split():
    styles[layer] = (0xe0b040, 1)

layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    index = props.layer_index()
    name  = layout.get_info(index).name if index >= 0 else ""
    style = styles.get(name)
    props.visible = style is not None
    if style:
        props.fill_color     = style[0]
        props.frame_color    = style[0]
        props.dither_pattern = style[1]
    view.set_layer_properties(layers, props)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
pixels = int(width)
view.save_image(png_file, pixels, int(pixels * 1.3))
