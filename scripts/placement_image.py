import pya

# A picture of a placed database for the documents, read as DEF with the kit's LEFs.
# Variables from the command line: def_file, lef_files (comma separated), layer_properties, out_file, width,
# and optionally window.
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().layout().top_cell().dbbox()
# an optional window, "x0,y0,x1,y1" in um, in place of the whole die
try:
    x0, y0, x1, y1 = [float(value) for value in window.split(",")]
    box = pya.DBox(x0, y0, x1, y1)
except NameError:
    pass
view.zoom_box(box)
pixels = int(width)
view.save_image(out_file, pixels, max(1, int(pixels * box.height() / box.width())))
