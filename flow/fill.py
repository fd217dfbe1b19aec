import pya

FILL_DATATYPE = 22
OUTLINE_MARGIN = 1.0

layout = pya.Layout()
layout.read(in_file)
design = layout.cell(top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(number, datatype, skip):
    region = pya.Region()
    index = layout.find_layer(number, datatype)
    if index is not None:
        shapes = design.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(skip)
        region.insert(shapes)
    return region.merged()


def drawn_region(number, skip):
    return layer_region(number, 0, skip) + layer_region(number, 2, skip)


def fill_cell(name, layer, width, height):
    # named after the design, since a block's GDS below brings fill cells of its own
    cell = layout.create_cell("%s_%s_fill_%dx%d" % (top, name, round(width * 1000), round(height * 1000)))
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(pya.Box(0, 0, um(width), um(height)))
    return cell


def keep_out(region, distance, spacing):
    # Every fill footprint carries half the fill spacing, so the region gives only the rest. It never
    # shrinks the drawn shapes, which would lose thin wires and bring fill too close to them.
    return region.sized(um(max(distance - spacing / 2, 0.0)))


def place(area, cell, width, height, column_spacing, row_spacing):
    half_x = um(column_spacing / 2)
    half_y = um(row_spacing / 2)
    footprint = pya.Box(-half_x, -half_y, um(width) + half_x, um(height) + half_y)
    leftover = pya.Region()
    design.fill_region_multi(area, cell.cell_index(), footprint,
                             pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                             pya.Vector(0, 0), leftover, pya.Box())
    return leftover


def fill(area, name, layer, sizes, spacing):
    for width, height in sizes:
        if area.is_empty():
            break
        area = place(area, fill_cell(name, layer, width, height), width, height, spacing, spacing)


# the outline, the macros whose own metal below Metal5 is left unfilled, and the area taken by cells
outline = pya.Region(design.bbox()).sized(-um(OUTLINE_MARGIN))
macros = set()
for instance in design.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.add(instance.cell.cell_index())
macro_area = pya.Region()
cell_area = pya.Region()
activ_index = layout.find_layer(1, 0)
for instance in design.each_inst():
    if instance.cell.cell_index() in macros:
        macro_area.insert(instance.bbox())
    if activ_index is not None and not instance.cell.bbox(activ_index).empty():
        cell_area.insert(instance.bbox())
cell_area.merge()

# Hardened blocks carry their own fill up to TopMetal1, so only TopMetal2 is filled over them. Their
# shapes are never read: a keep-out around each outline stands for them, since merging the four
# partitions' layers took most of an hour at the top.
block_names = [name for name in globals().get("blocks", "").split() if name]
block_area = pya.Region()
blocks = set()
for instance in design.each_inst():
    if instance.cell.name in block_names:
        block_area.insert(instance.bbox())
        blocks.add(instance.cell.cell_index())
block_area.merge()
block_cells = list(blocks)
skip = list(macros) + block_cells

# Activ and GatPoly fill go only where no cell lies (macro halos and core margins), since even the
# row filler cells draw Activ and GatPoly. The squares keep the kit's spacings to the device layers.
free = outline - cell_area - block_area.sized(um(1.1))
nwell = layer_region(31, 0, block_cells)
activ_area = free - keep_out(layer_region(1, 0, block_cells), 0.42, 1.2) \
    - keep_out(layer_region(5, 0, block_cells) + layer_region(6, 0, block_cells), 1.1, 1.2) \
    - keep_out(layer_region(26, 0, block_cells), 1.0, 1.2) \
    - (keep_out(nwell, 1.0, 1.2) - nwell.sized(-um(1.0 - 0.6)))
fill(activ_area, "Activ", 1, [(5.0, 5.0), (2.4, 2.4), (1.2, 1.2)], 1.2)
print("Activ filled")

# GatPoly fill stays off the Activ fill too: a stripe that crossed a square without the 0.18 um end cap
# broke GFil.j 497 times in the partition's run.
gatpoly_blocked = layer_region(1, 0, block_cells) + layer_region(1, FILL_DATATYPE, block_cells) + layer_region(5, 0, block_cells) + layer_region(6, 0, block_cells) \
    + layer_region(14, 0, block_cells) + layer_region(7, 21, block_cells) + layer_region(28, 0, block_cells) + layer_region(26, 0, block_cells)
gatpoly_area = free - keep_out(gatpoly_blocked, 1.1, 1.1) - (keep_out(nwell, 1.1, 1.1) - nwell.sized(-um(1.1 - 0.55)))
place(gatpoly_area, fill_cell("GatPoly", 5, 5.0, 1.4), 5.0, 1.4, 5.0, 1.1)
print("GatPoly filled")

# Metal squares go 0.42 um from drawn metal, largest first. Strips of 1 um across then fill the
# channels that routing leaves in its own direction. Metal5 is also filled over the macros, so its
# squares are spaced wider to stay under the density limit of 60%.
METALS = [
    # name, layer, spacing, also over the macros
    ("Metal1", 8, 0.5, False),
    ("Metal2", 10, 0.5, False),
    ("Metal3", 30, 0.5, False),
    ("Metal4", 50, 0.5, False),
    ("Metal5", 67, 1.6, True),
]
METAL_SIZES = [(5.0, 5.0), (5.0, 2.4), (2.4, 5.0), (5.0, 1.0), (1.0, 5.0), (1.0, 1.0)]
for name, number, spacing, over_macros in METALS:
    blocked = keep_out(drawn_region(number, block_cells if over_macros else skip), 0.42, spacing)
    if not over_macros:
        blocked += keep_out(macro_area, 0.42, spacing)
    fill(outline - blocked - keep_out(block_area, 0.42, spacing), name, number, METAL_SIZES, spacing)
    print("%s filled" % name)

# A top metal is filled only where the design draws it, since a partition leaves TopMetal2 to the top,
# and not where its straps already cover more than the minimum with room to spare: squares between
# wide straps would pass the density limit of 70%.
TOP_METALS = [
    ("TopMetal1", 126, (5.0, 10.0), 3.05, 3.0),
    ("TopMetal2", 134, (5.0, 10.0), 3.05, 3.0),
]
FULL_ENOUGH = 0.35
for name, number, (width, height), spacing, keepout in TOP_METALS:
    drawn = drawn_region(number, block_cells)
    if drawn.is_empty():
        print("%s not drawn, not filled" % name)
        continue
    density = drawn.area() / outline.area()
    if density >= FULL_ENOUGH:
        print("%s drawn at %.1f%%, not filled" % (name, 100 * density))
        continue
    area = outline - keep_out(drawn, keepout, spacing)
    if name == "TopMetal1":
        area -= keep_out(block_area, keepout, spacing)
    place(area, fill_cell(name, number, width, height), width, height, spacing, spacing)
    print("%s filled" % name)

layout.write(out_file)
