# Layout picture

import pya

# Read the layout, with the flow's technology for a DEF
view = pya.LayoutView()
if source.endswith(".def"):
    technology = pya.Technology.create_technology("scd")
    technology.load(tech)
    view.load_layout(source, technology.load_layout_options, "scd", True)
else:
    view.load_layout(source, True)

# Show every level and leave the fill and the supply mesh faint
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

print("layout_picture: writing " + image)
view.save_image(image, int(width), int(height))
