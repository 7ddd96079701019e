"""Renders a placed or routed DEF of acacia_mpr to a PNG with KLayout."""

import os
import sys

import klayout.db as kdb
import klayout.lay as klay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef",
        "fakeram_256x128.lef", "fakeram7_128x64.lef"]

options = kdb.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]

view = klay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 640, 592)
