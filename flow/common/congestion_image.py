# klayout -zz -r congestion_image.py -rd congestion=MAP -rd png=PNG -rd title=TEXT [-rd width=1000] [-rd hotspots=FILE]
# MAP is written by congestion_map.tcl
import sys
import numpy
import pya

edges = (50, 60, 70, 80, 90, 100, 110)
colours = (0x313695, 0x4575b4, 0x91bfdb, 0xe0f3f8, 0xfee090, 0xfc8d59, 0xd73027, 0x67001f)
labels = ["under 50%"] + [f"{low} to {high}%" for low, high in zip(edges, edges[1:])] + ["110% and over"]


def fault(message):
    print(f"FAULT: {message}")
    sys.exit(1)


# map file
die = None
columns = rows = None
macros = []
tiles = []
direction = None
for line in open(congestion):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "tile":
        if direction is None:
            fault(f"tile before any layer in {congestion}")
        tiles.append((direction, int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4])))
    elif fields[0] == "layer":
        direction = fields[2]
    elif fields[0] == "die":
        die = pya.DBox(*[float(value) for value in fields[1:5]])
    elif fields[0] == "columns":
        columns = [float(value) for value in fields[1:]]
    elif fields[0] == "rows":
        rows = [float(value) for value in fields[1:]]
    elif fields[0] == "macro":
        macros.append((fields[1], fields[2], pya.DBox(*[float(value) for value in fields[3:7]])))
    else:
        fault(f"line not understood in {congestion}: {line.strip()}")
if die is None or not columns or not rows:
    fault(f"{congestion} lacks the outline or the tile grid")
if not any(usage > 0 for _, _, _, _, usage in tiles):
    fault(f"{congestion} holds no routing usage")
columns.append(die.right)
rows.append(die.top)
pitch = columns[1] - columns[0]


def tile_box(x, y):
    return pya.DBox(columns[x], rows[y], columns[x + 1], rows[y + 1])


# worst direction of each tile, as usage over capacity of its layers together
shape = (len(columns) - 1, len(rows) - 1)
capacity = {heading: numpy.zeros(shape) for heading in ("HORIZONTAL", "VERTICAL")}
usage = {heading: numpy.zeros(shape) for heading in ("HORIZONTAL", "VERTICAL")}
for heading, x, y, tracks, used in tiles:
    capacity[heading][x, y] += tracks
    usage[heading][x, y] += used
ratio = numpy.full(shape, numpy.nan)
for heading in capacity:
    share = numpy.divide(100.0 * usage[heading], capacity[heading], out=numpy.full(shape, numpy.nan),
                         where=capacity[heading] > 0)
    ratio = numpy.fmax(ratio, share)
centres_x = (numpy.array(columns[:-1]) + numpy.array(columns[1:])) / 2
centres_y = (numpy.array(rows[:-1]) + numpy.array(rows[1:])) / 2
lefts = numpy.array(columns[:-1])
rights = numpy.array(columns[1:])
bottoms = numpy.array(rows[:-1])
tops = numpy.array(rows[1:])
covered = numpy.zeros(shape, dtype=bool)
touched = numpy.zeros(shape, dtype=bool)
for name, master, box in macros:
    covered |= numpy.outer((centres_x > box.left) & (centres_x < box.right),
                           (centres_y > box.bottom) & (centres_y < box.top))
    ring = box.enlarged(pitch, pitch)
    touched |= numpy.outer((rights > ring.left) & (lefts < ring.right), (tops > ring.bottom) & (bottoms < ring.top))


# hot spots: the 50 um windows clear of the macros with the highest mean, each apart from the others; tiles on
# and beside a macro's edge share the blocked tracks into the macro and read full, so they are left out
free = numpy.where(touched, numpy.nan, ratio)
span = max(1, round(50.0 / pitch))
report = []
count = numpy.count_nonzero(free >= 100.0)
peak = numpy.unravel_index(numpy.nanargmax(free), shape)
report.append(f"tiles {numpy.count_nonzero(~numpy.isnan(ratio))} of {pitch:g} um, "
              f"under macros {numpy.count_nonzero(covered & ~numpy.isnan(ratio))}, "
              f"touching macros {numpy.count_nonzero(touched & ~covered)}, "
              f"clear of macros at or over 100% {count}, over 90% {numpy.count_nonzero(free > 90.0)}")
report.append(f"peak clear of macros {free[peak]:.0f}% at x {centres_x[peak[0]]:.0f} um, y {centres_y[peak[1]]:.0f} um")
windows = []
for x in range(shape[0] - span + 1):
    for y in range(shape[1] - span + 1):
        block = free[x:x + span, y:y + span]
        if numpy.count_nonzero(~numpy.isnan(block)) * 2 >= block.size:
            windows.append((numpy.nanmean(block), x, y))
windows.sort(reverse=True)
chosen = []
for mean, x, y in windows:
    if len(chosen) == 6:
        break
    if all(abs(x - other_x) >= 2 * span or abs(y - other_y) >= 2 * span for _, other_x, other_y in chosen):
        chosen.append((mean, x, y))
for mean, x, y in chosen:
    block = free[x:x + span, y:y + span]
    report.append(f"hot spot: mean {mean:.0f}%, peak {numpy.nanmax(block):.0f}%, "
                  f"{numpy.count_nonzero(block >= 100.0)} tiles at or over 100%, "
                  f"x {columns[x]:.0f} to {columns[x + span]:.0f} um, y {rows[y]:.0f} to {rows[y + span]:.0f} um")
print("\n".join(report))
if "hotspots" in globals():
    open(hotspots, "w").write("\n".join(report) + "\n")


# tiles by class, macro frames, legend and caption
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
classes = [layout.layer(pya.LayerInfo(100 + index, 0)) for index in range(len(colours))]
for (x, y), value in numpy.ndenumerate(ratio):
    if not numpy.isnan(value):
        top.shapes(classes[sum(1 for edge in edges if value >= edge)]).insert(tile_box(x, y))
frames = layout.layer(pya.LayerInfo(200, 0))
outline = layout.layer(pya.LayerInfo(201, 0))
texts = layout.layer(pya.LayerInfo(202, 0))
for name, master, box in macros:
    top.shapes(frames).insert(box)
top.shapes(outline).insert(die)

key = die.height() / 24
height = key * 0.55
left = die.right + key
font = pya.TextGenerator.default_generator()


def write(text, x, y):
    glyphs = font.text(text, layout.dbu, height / font.dheight())
    top.shapes(texts).insert(glyphs.moved(pya.DVector(x, y - height / 2).to_itype(layout.dbu)))


for index, label in enumerate(reversed(labels)):
    row = die.top - (index + 1) * key * 1.4
    top.shapes(classes[len(labels) - 1 - index]).insert(pya.DBox(left, row, left + key, row + key))
    write(label, left + key * 1.4, row + key / 2)
row = die.top - (len(labels) + 1) * key * 1.4
top.shapes(frames).insert(pya.DBox(left, row, left + key, row + key))
write("macro", left + key * 1.4, row + key / 2)
caption = (title,
           "global route of the routing stage as stored in the database, Metal2 to Metal5",
           f"usage over capacity per {pitch:g} um tile, worst direction",
           "blocked and reserved tracks count as used, tiles under macros are not drawn",
           f"more than a tile from any macro: peak {free[peak]:.0f}%, {count} tiles at or over 100%")
for index, line in enumerate(caption):
    write(line, die.left, die.bottom - key * (0.9 + 0.8 * index))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, pattern=0, line=0):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


for layer, colour in zip(classes, colours):
    show(layer, colour, colour)
show(outline, 0xffffff, 0x000000, 1, 1)
show(frames, 0xd9d9d9, 0x000000, 0, 3)
show(texts, 0x000000, 0x000000, 0, 1)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
area = pya.DBox(die.left - key / 2, die.bottom - key * 4.8, left + key * 8, die.top + key / 2)
size = int(globals().get("width", 1000))
view.save_image_with_options(png, size, int(size * area.height() / area.width()), 1, 1, 0, area, False)
