import pya

# READ THE PLACED DEF
# Variables come from klayout -rd: def_file, lef_files, image, width.
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# DRAWING
# The picture is redrawn as boxes: die, macros, pins and standard cells coloured by region.
regions = [
    ("FC", ("u_prefetch", "u_tile_cache", "u_fetch_engine"), 0x5b8bd0),
    ("BL", ("u_pixel_in", "u_ref_reader", "g_blend_group"), 0x5bb070),
    ("WB", ("u_write_back", "u_pixel_out"), 0xa070c0),
    ("RC", ("u_ring_control",), 0xd0b040),
    ("fab", ("u_axi_bridge",), 0x50b0b0),
]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("tnr")
die_layer = picture.layer(1, 0)
other_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
pin_layer = picture.layer(4, 0)
region_layers = [picture.layer(10 + index, 0) for index in range(len(regions))]

canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox()
    name = str(instance.property(1) or "")
    if instance.cell.name.startswith("fakeram"):
        canvas.shapes(macro_layer).insert(box)
        continue
    layer = other_layer
    for index, (label, prefixes, colour) in enumerate(regions):
        if name.startswith(prefixes):
            layer = region_layers[index]
            break
    canvas.shapes(layer).insert(box)
for index in source.layer_indexes():
    if source.get_info(index).name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(400, 400))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = [(1, 0x404040, 1), (2, 0xdcdcdc, 0), (3, 0xe09040, 0), (4, 0xc00000, 0)]
styles += [(10 + index, colour, 0) for index, (label, prefixes, colour) in enumerate(regions)]
for layer, colour, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = 0xff000000 | colour
    properties.frame_color = 0xff000000 | colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

outline = canvas.dbbox()
pixels = int(width)
view.save_image(image, pixels, int(pixels * outline.height() / outline.width()))
