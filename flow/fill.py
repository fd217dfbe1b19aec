import pya

# Metal fill in the design's top cell, by the kit's fill rules: squares on the filler datatype,
# 0.42 um from any shape of the same layer, larger squares first and small ones in what is left.
# Variables from the command line: in_file, out_file, top.
FILL_DATATYPE = 22
METALS = [
    # name, layer, square, spacing, keep-out, also over the macros
    ("Metal1", 8, 3.5, 1.5, 0.42, False),
    ("Metal2", 10, 3.5, 1.5, 0.42, False),
    ("Metal3", 30, 4.0, 2.0, 0.42, False),
    ("Metal4", 50, 4.0, 2.0, 0.42, False),
    ("Metal5", 67, 4.0, 2.0, 0.42, True),
]
SMALL_SQUARE = 1.0
TOP_METALS = [
    ("TopMetal1", 126, (5.0, 10.0), 3.05, 3.0),
    ("TopMetal2", 134, (5.0, 10.0), 3.05, 3.0),
]
OUTLINE_MARGIN = 1.0

layout = pya.Layout()
layout.read(in_file)
design = layout.cell(top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(number, skip):
    region = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = design.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(skip)
        region.insert(shapes)
    return region.merged()


def fill_cell(name, layer, width, height):
    # named after the design, since a block's GDS below brings fill cells of its own
    cell = layout.create_cell(top + "_" + name)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(pya.Box(0, 0, um(width), um(height)))
    return cell


def place(area, cell, width, height, spacing, leftover):
    # the footprint carries half the spacing on every side
    half = um(spacing / 2)
    footprint = pya.Box(-half, -half, um(width) + half, um(height) + half)
    design.fill_region(area, cell.cell_index(), footprint, None, leftover, pya.Vector(0, 0), None, pya.Box())


# the outline, and the macros whose own metal below Metal5 is left unfilled
outline = pya.Region(design.bbox()).sized(-um(OUTLINE_MARGIN))
macros = {}
for instance in design.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros[instance.cell.cell_index()] = True
macro_area = pya.Region()
for instance in design.each_inst():
    if instance.cell.cell_index() in macros:
        macro_area.insert(instance.bbox())
skip = list(macros.keys())

# hardened blocks carry their own fill up to TopMetal1, so only TopMetal2 is filled over them
block_names = [name for name in globals().get("blocks", "").split() if name]
block_area = pya.Region()
for instance in design.each_inst():
    if instance.cell.name in block_names:
        block_area.insert(instance.bbox())

for name, number, square, spacing, keepout, over_macros in METALS:
    blocked = layer_region(number, [] if over_macros else skip).sized(um(keepout))
    if not over_macros:
        blocked += macro_area.sized(um(keepout))
    area = outline - blocked - block_area
    leftover = pya.Region()
    place(area, fill_cell(name + "_fill_large", number, square, square), square, square, spacing, leftover)
    place(leftover, fill_cell(name + "_fill_small", number, SMALL_SQUARE, SMALL_SQUARE),
          SMALL_SQUARE, SMALL_SQUARE, spacing, None)
    print("%s filled" % name)

# A top metal is filled only where the design draws it, since a partition leaves TopMetal2 to the top,
# and not where its straps already cover more than the minimum with room to spare: squares between
# wide straps would pass the density limit of 70%.
FULL_ENOUGH = 0.35
for name, number, (width, height), spacing, keepout in TOP_METALS:
    drawn = layer_region(number, [])
    if drawn.is_empty():
        print("%s not drawn, not filled" % name)
        continue
    density = drawn.area() / outline.area()
    if density >= FULL_ENOUGH:
        print("%s drawn at %.1f%%, not filled" % (name, 100 * density))
        continue
    area = outline - drawn.sized(um(keepout))
    if name == "TopMetal1":
        area -= block_area
    place(area, fill_cell(name + "_fill", number, width, height), width, height, spacing, None)
    print("%s filled" % name)

layout.write(out_file)
