# Layout picture of the placed ktf

import re

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

unit_colours = {
    "u_update": "#d62728",
    "u_search": "#1f77b4",
    "u_predictor": "#2ca02c",
    "u_context": "#9467bd",
    "u_grid": "#17becf",
    "u_reciprocal": "#ff7f0e",
    "u_scheduler": "#8c564b",
    "u_intake": "#e377c2",
    "u_track_out": "#bcbd22",
    "u_csr": "#7f7f7f",
    "u_loader": "#393b79",
    "other": "#c7c7c7",
    "buffers": "#000000",
}


def show_layer(layout, index, colour, filled):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), properties)


if "units" in globals():
    # Draw each cell in the colour of its unit, from the boxes of scripts/unit_boxes.py
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ktf")
    layers = {}
    for name in ["die", "macro", "blockage"] + list(unit_colours):
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    with open(units) as file:
        for line in file:
            unit, *corners = line.split()
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
            top.shapes(layers.get(unit, layers["other"])).insert(pya.Box(x0, y0, x1, y1))
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.select_cell(top.cell_index(), 0)
    view.clear_layers()
    show_layer(layout, layers["die"], "#000000", False)
    for unit, colour in unit_colours.items():
        show_layer(layout, layers[unit], colour, True)
    show_layer(layout, layers["macro"], "#000000", False)
    show_layer(layout, layers["blockage"], "#000000", False)
else:
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.macro_resolution_mode = 1
    view.load_layout(design, options, True)

    # Hide the supply straps above M5, which would cover the cells
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        if re.match(r"(M[6-9]|V[5-8])\b", properties.source):
            properties.visible = False
        layer.next()

# Draw the unit picture smaller, since its solid boxes compress less
width, height = (1440, 1000) if "units" in globals() else (1800, 1250)
view.max_hier()
view.zoom_fit()
view.save_image(image, width, height)
print("Wrote " + image)
