# Picture of a routed level with its spare cells marked, drawn by KLayout from the DEF and LEFs
# Variables (klayout -rd): def_file, lefs, picture, width (pixels)

import re
import pya

layout = pya.Layout()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
layout.read(def_file, options)
top = layout.top_cell()

# Spare cells from the DEF, each drawn as a marker four microns square so that a cluster shows at
# the picture's scale
dbu = layout.dbu
marker = layout.layer(pya.LayerInfo(201, 0, "spares"))
with open(def_file) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
count = 0
for match in re.finditer(r"- (spare_\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    x = int(match.group(2)) / units
    y = int(match.group(3)) / units
    top.shapes(marker).insert(pya.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0).to_itype(dbu))
    count += 1

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (info.layer, info.datatype)
    if info.layer == 201:
        props.fill_color = 0xd02020
        props.frame_color = 0xd02020
        props.dither_pattern = 0
    else:
        props.fill_color = 0xb0b0b0
        props.frame_color = 0x808080
        props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
size = int(width)
view.save_image(picture, size, size)
print("picture: %d spare cells marked in %s" % (count, picture))
