# Chennai-GRE routed layout picture
import klayout.lay as lay

# Draw M5 to M7 solid and the die area as an outline
# Cells, fillers and the dense M2 to M4 cover the whole core at this scale and would hide the rest.
shown = [("50/0", 0x2060c0, 0), ("60/0", 0xc04040, 0), ("70/0", 0x30a030, 0), ("235/0", 0x000000, 1)]

print("reading", gds_file)
view = lay.LayoutView()
view.load_layout(gds_file, False)
view.clear_layers()
for source, colour, pattern in shown:
    node = lay.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Save the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, 1200, 630)
print("wrote", png)
