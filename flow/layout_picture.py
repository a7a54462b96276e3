import pya

# Top-cell wiring and cell outlines only, at a size that keeps the PNG small.
view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
colors = {19: 0x3060c0, 20: 0x3060c0, 30: 0x30a030, 40: 0xc08020, 50: 0xc03030,
          60: 0x8040c0, 70: 0x20a0a0, 80: 0x909090, 90: 0x606060, 100: 0x000000, 235: 0x000000}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in colors:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/0@1"
    properties.fill_color = colors[info.layer]
    properties.frame_color = colors[info.layer]
    properties.dither_pattern = 1 if info.layer < 80 else 5
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, 1000, 500)
