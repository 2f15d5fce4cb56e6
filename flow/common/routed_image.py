# klayout -zz -r routed_image.py -rd def_file=DEF -rd lefs="LEF.." -rd png=PNG -rd title=TEXT [-rd width=900]
# a routed layout with its signal wires, cells and macros, as an indexed PNG small enough to commit
import re
import struct
import sys
import zlib
import numpy
import pya

wiring = (("Metal2", 0x3b6fc4), ("Metal3", 0xc8453c), ("Metal4", 0x2f9a55), ("Metal5", 0x8552b8))
cell_colour = 0xdfe4ea
macro_colour = 0xf2b879
palette_size = 32

sizes = {}
macros = set()
for lef in lefs.split():
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            macros.add(name)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
for switch in ("produce_obstructions", "produce_blockages", "produce_pins", "produce_lef_pins",
               "produce_via_geometry", "produce_special_routing", "produce_labels",
               "produce_lef_labels", "produce_net_names", "produce_regions", "produce_placement_blockages"):
    setattr(config, switch, False)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
missing = [name for name, _ in wiring if name not in layers]
if missing:
    print(f"FAULT: no wires on {' '.join(missing)} in {def_file}")
    sys.exit(1)

# outlines of cells and macros from their sizes, since the reader draws none
cells = layout.layer(pya.LayerInfo(1001, 0))
blocks = layout.layer(pya.LayerInfo(1002, 0))
frame = layout.layer(pya.LayerInfo(1003, 0))
texts = layout.layer(pya.LayerInfo(1004, 0))
for cell in layout.each_cell():
    if cell.name in sizes:
        cell.shapes(blocks if cell.name in macros else cells).insert(pya.DBox(0, 0, *sizes[cell.name]))
die = top.dbbox_per_layer(layers["OUTLINE"])
top.shapes(frame).insert(die)
masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
unknown = sorted(name for name in masters - set(sizes) if not name.startswith("VIA_"))
if die.empty() or not masters & set(sizes) or unknown:
    print(f"FAULT: {def_file} has no outline, no cells, or cells without a LEF view: {' '.join(unknown[:5])}")
    sys.exit(1)

# key and title below the outline
key = die.height() / 40
height = key * 0.9
font = pya.TextGenerator.default_generator()


def write(text, x, y):
    glyphs = font.text(text, layout.dbu, height / font.dheight())
    top.shapes(texts).insert(glyphs.moved(pya.DVector(x, y - height / 2).to_itype(layout.dbu)))


row = die.bottom - key * 1.5
swatches = [layout.layer(pya.LayerInfo(1010 + number, 0)) for number in range(len(wiring))]
entries = [(cells, "cells"), (blocks, "macros")] + [(swatch, name) for swatch, (name, _) in zip(swatches, wiring)]
x = die.left
for layer, text in entries:
    top.shapes(layer).insert(pya.DBox(x, row - key / 2, x + key, row + key / 2))
    write(text, x + key * 1.4, row)
    x += key * 1.4 + len(text) * height * 0.75 + key * 1.5
write(title, die.left, row - key * 1.6)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, border, pattern=0, line=1):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = border
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


show(cells, cell_colour, cell_colour, 0, 0)
show(blocks, macro_colour, 0x8a4a10, 0, 2)
for (name, colour), swatch in zip(wiring, swatches):
    show(layers[name], colour, colour, 1)
    show(swatch, colour, colour, 0, 0)
show(frame, 0xffffff, 0x404040, 1)
show(texts, 0x000000, 0x000000, 0, 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
area = pya.DBox(die.left - key / 2, row - key * 2.4, die.right + key / 2, die.top + key / 2)
size = int(globals().get("width", 900))
image = view.get_pixels_with_options(size, int(size * area.height() / area.width()), 1, 3, 0, area)

# the wires are thinner than a pixel, so the oversampled picture has many shades; an indexed PNG of the
# most common ones keeps the file small
width, length = image.width(), image.height()
pixels = numpy.array([image.pixel(x, y) & 0xffffff for y in range(length) for x in range(width)], dtype=numpy.uint32)
shades, index, counts = numpy.unique(pixels, return_inverse=True, return_counts=True)
drawn = [0xffffff, 0x000000, 0x404040, cell_colour, macro_colour, 0x8a4a10] + [colour for _, colour in wiring]
drawn = numpy.array(drawn, dtype=numpy.uint32)
common = [shade for shade in shades[numpy.argsort(counts)[::-1]] if shade not in drawn]
palette = numpy.concatenate([drawn, numpy.array(common[:palette_size - len(drawn)], dtype=numpy.uint32)])


def channels(values):
    return numpy.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=1).astype(numpy.int32)


distance = ((channels(shades)[:, None, :] - channels(palette)[None, :, :]) ** 2).sum(axis=2)
indexed = distance.argmin(axis=1)[index].astype(numpy.uint8).reshape(length, width)
raw = b"".join(b"\x00" + line.tobytes() for line in indexed)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, length, 8, 3, 0, 0, 0)))
    out.write(chunk(b"PLTE", channels(palette).astype(numpy.uint8).tobytes()))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{png}: {width} x {length}, {len(palette)} colours")
