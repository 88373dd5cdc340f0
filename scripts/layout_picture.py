# Layout picture

import pya

# Read the layout, with the cell and macro abstracts for a DEF
options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lefs.split()
view = pya.LayoutView()
view.load_layout(source, options, True)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

print("layout_picture: writing " + image)
view.save_image(image, int(width), int(height))
