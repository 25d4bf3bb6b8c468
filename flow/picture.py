import glob
import os

import pya

# run as: klayout -zz -r flow/picture.py -rd def_path=X.def -rd out=X.png -rd width=W -rd height=H
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + name + ".lef" for name in ("fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64")]
lefs += [path for path in os.environ.get("BLOCK_LEFS", "").split() if path]

# supply straps hide the cells, so the picture leaves them out
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(def_path, options)

# cell and macro outlines only: the cells' own metal and the taps' rails would cover the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    outline = layout.get_info(properties.layer_index()).name == "OUTLINE" if properties.layer_index() >= 0 else False
    properties.visible = outline
    if outline:
        properties.fill_color = 0x3070c0
        properties.frame_color = 0x3070c0
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(out, int(width), int(height))
