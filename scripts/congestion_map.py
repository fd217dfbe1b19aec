import re
import pya

# The tiles that a global route left over capacity, drawn with the placed layout's macros and
# blocks as frames: red where the overflow is 4 tracks or more, orange below that.
# Variables from the command line: def_file, lef_files (comma separated), report (the router's
# congestion report), out_file, width, and optionally window ("x0,y0,x1,y1" in um).
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

tiles = re.findall(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read())
if not tiles and "violation type" in open(report).read():
    raise SystemExit("congestion_map: the report's tiles could not be read")
heavy = layout.layer(1001, 0)
light = layout.layer(1000, 0)
outline = layout.layer(1002, 0)
# macros and blocks (instances over 10,000 um2) as frames, and the die
for instance in top.each_inst():
    bbox = instance.dbbox()
    if bbox.area() > 10000:
        top.shapes(outline).insert(pya.DPath([bbox.p1, pya.DPoint(bbox.p1.x, bbox.p2.y), bbox.p2, pya.DPoint(bbox.p2.x, bbox.p1.y), bbox.p1], 2.0))
top.shapes(outline).insert(pya.DPath([top.dbbox().p1, pya.DPoint(top.dbbox().left, top.dbbox().top), top.dbbox().p2, pya.DPoint(top.dbbox().right, top.dbbox().bottom), top.dbbox().p1], 2.0))
for overflow, x0, y0, x1, y1 in tiles:
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    top.shapes(heavy if int(overflow) >= 4 else light).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
for layer, color in ((1002, 0x303030), (1000, 0xffa000), (1001, 0xd00000)):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@{index + 1}"
    props.fill_color = props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
box = top.dbbox()
try:
    x0, y0, x1, y1 = [float(value) for value in window.split(",")]
    box = pya.DBox(x0, y0, x1, y1)
except NameError:
    pass
view.zoom_box(box)
pixels = int(width)
view.save_image(out_file, pixels, max(1, int(pixels * box.height() / box.width())))
print(f"congestion_map: {len(tiles)} tiles over capacity")
