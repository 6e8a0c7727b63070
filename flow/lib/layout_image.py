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

# Cell interiors below M2 only darken a picture of this size.
for layer in view.each_layer():
    source = layer.source
    if not any(source.startswith(f"{number}/") for number in (20, 30, 40, 50, 100, 235)):
        layer.visible = False

view.save_image(out_png, int(size), int(size))
print(f"image: {out_png}")
