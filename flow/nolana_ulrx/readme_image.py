# klayout -zz -r readme_image.py -rd top_def=DEF -rd partition_def=DEF -rd lefs="LEF.." -rd png=PNG [-rd width=800]
# the placed top with each partition's own placement drawn in its place, cell outlines only
import re
import pya

sizes = {}
for lef in lefs.split():
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

def outline_layer(layout):
    return [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"][0]

def load(def_file):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    for switch in ("produce_obstructions", "produce_blockages", "produce_pins", "produce_lef_pins",
                   "produce_via_geometry", "produce_routing", "produce_special_routing", "produce_labels",
                   "produce_lef_labels", "produce_net_names", "produce_regions", "produce_placement_blockages"):
        setattr(config, switch, False)
    layout = pya.Layout()
    layout.read(def_file, options)
    outline = outline_layer(layout)
    frames = layout.layer(pya.LayerInfo(1003, 0))
    layout.top_cell().move(outline, frames)

    # macros come without an outline, so the reader places a flipped one as if it had no size; a
    # turned one it places by the LEF's size
    empty = set()
    for cell in layout.each_cell():
        if cell.name in sizes and cell.bbox().empty():
            width, height = sizes[cell.name]
            cell.shapes(outline).insert(pya.DBox(0, 0, width, height))
            empty.add(cell.cell_index())
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            if instance.cell_index in empty and instance.trans.rot % 2 == 0:
                trans = instance.trans
                corner = pya.Trans(trans.rot, trans.is_mirror(), 0, 0) * instance.cell.bbox()
                instance.trans = pya.Trans(trans.rot, trans.is_mirror(), trans.disp - pya.Vector(corner.p1))
    return layout

top = load(top_def)
partition = load(partition_def)
outline = outline_layer(top)

# the abstract gives way to the partition's own placement
block = top.cell("carrier_rx")
block.clear()
block.copy_tree(partition.top_cell())

# srams and frames on layers of their own, so that they take their own colours
srams = top.layer(pya.LayerInfo(1002, 0))
frames = top.layer(pya.LayerInfo(1003, 0))
for cell in top.each_cell():
    if cell.name.startswith("RM_IHPSG13"):
        cell.move(outline, srams)

view = pya.LayoutView()
view.show_layout(top, False)
view.clear_layers()
for layer, fill, frame, pattern in ((outline, 0x5b8fc7, 0x5b8fc7, 0), (srams, 0xd08030, 0x804010, 0),
                                     (frames, 0xffffff, 0x208020, 1)):
    properties = pya.LayerPropertiesNode()
    info = top.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if layer == frames else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = top.top_cell().dbbox()
view.zoom_box(box)
size = int(globals().get("width", 800))
view.save_image(png, size, int(size * box.height() / box.width()))
