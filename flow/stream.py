import sys

import pya

# Reads the routed DEF with the kit's LEFs, replaces each cell's abstract by its GDS, and writes the top.
# Variables from the command line: def_file, lef_files, gds_files, layer_map, top, out_file.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.produce_lef_pins = True
lefdef.produce_fills = True

layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell bodies from the LEFs are cleared, vias that the DEF reader made are kept
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A block's GDS repeats the kit's cells, so a later copy of a cell replaces the earlier one.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, gds_options)

# only the design's own tree is written, and every cell in it must have a layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
design = result.cell(top)
empty = sorted({result.cell(index).name for index in design.each_child_cell() if result.cell(index).is_empty()})
orphans = [cell.name for cell in result.top_cells() if cell.name != top]
if empty or orphans:
    print("cells without a layout: %s" % " ".join(empty))
    print("cells outside the design: %s" % " ".join(orphans))
    sys.exit(1)
result.write(out_file)
print("wrote %s with %d cells" % (out_file, result.cells()))
