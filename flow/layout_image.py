import pya

# A small picture of the routed block for the documents.
# Variables from the command line: gds_file, layer_properties, out_file.
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out_file, 900, 570)
