# Layout picture of a placed level from its DEF (klayout -zz -rd def_file=... -rd lefs=... -rd png_file=...)
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines, and the pins of the die
layout = view.active_cellview().layout()
colors = {"OUTLINE": 0x2060a0, "M4": 0xc03030, "M5": 0xc03030}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    index = properties.layer_index()
    name = layout.get_info(index).name if index >= 0 else ""
    base = name.split(".")[0]
    properties.visible = base in colors and (base == "OUTLINE" or name.endswith("PIN"))
    if properties.visible:
        properties.fill_color = colors[base]
        properties.frame_color = colors[base]
        properties.dither_pattern = 1 if base == "OUTLINE" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png_file, 1600, 1600)
