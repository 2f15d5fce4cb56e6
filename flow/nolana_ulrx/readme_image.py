# klayout -zz -r readme_image.py -rd top_def=DEF -rd partition_def=DEF -rd lefs="LEF.." -rd png=PNG [-rd width=800]
# the placed top with each partition's own placement drawn in its place, cell outlines only
import re
import pya

sizes = {}
blocks = set()
for lef in lefs.split():
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", body):
            blocks.add(name)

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

    # macros come without an outline, and the reader places some as if they had no size: each one is
    # moved so that its lower left corner stands where the DEF places it
    empty = set()
    for cell in layout.each_cell():
        if cell.name in sizes and cell.bbox().empty():
            width, height = sizes[cell.name]
            cell.shapes(outline).insert(pya.DBox(0, 0, width, height))
            empty.add(cell.cell_index())
    names = {layout.cell(index).name for index in empty} & blocks
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = units * layout.dbu
    corners = set()
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if master in names:
            corners.add((round(int(x) / scale), round(int(y) / scale)))
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            if instance.cell_index not in empty or instance.cell.name not in blocks:
                continue
            box = instance.bbox()
            if (box.left, box.bottom) in corners:
                continue
            trans = instance.trans
            if (trans.disp.x, trans.disp.y) not in corners:
                raise SystemExit(f"{instance.cell.name} at {trans}: no DEF place matches it")
            instance.trans = pya.Trans(trans.rot, trans.is_mirror(), trans.disp + pya.Vector(trans.disp.x - box.left, trans.disp.y - box.bottom))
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
