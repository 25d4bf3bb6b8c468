import glob
import os

import pya

# run as: klayout -zz -r flow/picture.py -rd def_path=X.def -rd out=X.png -rd width=W -rd height=H
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + name + ".lef" for name in ("fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64")]
lefs += [path for path in os.environ.get("BLOCK_LEFS", "").split() if path]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
layout = pya.Layout()
layout.read(def_path, options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
