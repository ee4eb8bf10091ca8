# Layout picture of the placed ktf

import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)

# Hide the supply straps above M5, which would cover the cells
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if re.match(r"(M[6-9]|V[5-8])\b", properties.source):
        properties.visible = False
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 1800, 1250)
print("Wrote " + image)
