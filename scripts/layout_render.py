# Layout picture of a GDS

import os

import pya

gds_path = os.environ["LAYOUT_GDS"]
picture_path = os.environ["LAYOUT_PICTURE"]
layer_properties = os.environ["LAYOUT_LYP"]

# Load the layout with the platform's layer colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, False)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Render
print(f"picture: {gds_path} to {picture_path}")
view.save_image(picture_path, 960, 720)
