# ============================================================================
# placement_image.py
# PNG picture of a placed DEF with KLayout
# ============================================================================

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))) + \
    [os.path.join(platform, "lef", "fakeregfile_128x64.lef")] + \
    [path for path in extra_lefs.split() if path]
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(in_def, options, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Outlines, macro obstructions and cell bodies only; the supply mesh above
# M5 would cover the placement.
for layer in view.each_layer():
    numbers = layer.source.split("@")[0].split()[-1]
    layer.visible = numbers in ("31/0", "18/3", "20/3", "1/3", "2/3", "5/3", "6/3")
view.save_image(out_png, int(size), int(size))
print(f"image: {out_png}")
