# Layout picture of the top with its partitions merged

import pya

lef_files = lefs.split(",")
macro_names = set(macros.split(","))
partition_names = set(partitions.split(","))


# Read a DEF with cell outlines, and return its layout and top cell
def read_def(def_file):
    print("layout_picture: reading " + def_file)
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout, layout.top_cell()


# Return the logic cells' outlines and the SRAM boxes of a level, without
# fill, decap and tap cells, so that the rows show how full they are
def level_shapes(layout, top):
    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    cells = pya.Region()
    sram = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.dbbox()
        if name in macro_names:
            sram.insert(box.to_itype(0.001))
        elif name.startswith(("FILLER", "DECAP", "TAPCELL")) or name in partition_names:
            continue
        elif outline is not None and not instance.cell.shapes(outline).is_empty():
            cells.insert(box.to_itype(0.001))
    return cells, sram


top_layout, top_cell = read_def(top_def)
cells, sram = level_shapes(top_layout, top_cell)

# Place each partition's cells and SRAMs under its instances.
partition_layouts = {}
for item in partition_defs.split(","):
    name, def_file = item.split("=")
    partition_layouts[name] = level_shapes(*read_def(def_file))
partition_boxes = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name in partition_layouts:
        inner_cells, inner_sram = partition_layouts[name]
        shift = instance.dcplx_trans.to_itrans(0.001)
        cells.insert(inner_cells.transformed(shift))
        sram.insert(inner_sram.transformed(shift))
        partition_boxes.insert(instance.dbbox().to_itype(0.001))
        print("layout_picture: merged " + name + " at " + str(instance.dbbox()))

# Draw the merged shapes into a fresh layout.
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("saa")
numbers = {"DIE": 1, "CELLS": 2, "PARTITION": 3, "SRAM": 4}
die = pya.Region(top_cell.dbbox().to_itype(0.001))
for name, region in (("DIE", die), ("CELLS", cells), ("PARTITION", partition_boxes), ("SRAM", sram)):
    cell.shapes(layout.layer(numbers[name], 0)).insert(region)

view = pya.LayoutView(True)
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = (
    ("DIE", 0x000000, 0x000000, 1),
    ("CELLS", 0x8a8a8a, 0xc8c8c8, 0),
    ("PARTITION", 0x207020, 0x207020, 1),
    ("SRAM", 0x1f4e9c, 0x6f9fe0, 0),
)
view.clear_layers()
for name, frame, fill, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % numbers[name]
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

# Save the die at the given height.
box = top_cell.dbbox()
picture_height = int(height)
picture_width = max(200, int(picture_height * box.width() / box.height()))
view.save_image(image, picture_width, picture_height)
print("layout_picture: wrote " + image)
