# ============================================================================
# layout_image.py
# PNG picture of a routed GDS with KLayout
# ============================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(in_gds, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Only M3 to M5 are drawn, solid, since the cells, their outlines and the M1
# and M2 rails fill the whole picture at this size.
colours = {30: 0x3060c0, 40: 0x20a040, 50: 0xd04040}
for layer in view.each_layer():
    number = int(layer.source.split("/")[0])
    layer.visible = number in colours
    if number in colours:
        layer.fill_color = colours[number]
        layer.frame_color = colours[number]
        layer.dither_pattern = 0

view.save_image(out_png, int(size), int(size))
print(f"image: {out_png}")
