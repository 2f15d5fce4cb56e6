#!/usr/bin/env python3
"""Hold a placed partition, or the top of the compact outline, to its floorplan and scan targets.

Reads the placed DEF, the cell and macro LEFs and the flow's settings, and
exits non-zero with one line for each target that is missed.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

SRAM_COLUMN = [
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "N"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "FS"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", "N"),
    ("RM_IHPSG13_1P_64x64_c2_bm_bist", "N"),
]
WEST_CHANNEL = 30.0
BAND = 70.0
HALO_PINS_MAX = 10.0
PIN_WINDOW = 150.0
PIN_LAYERS = {"Metal2", "Metal4"}
COMPACT_PIN_LAYERS = {"Metal3", "Metal5"}
TOP_SIGNAL_LAYER = "Metal5"
CHAINS = 6
GROWTH_POINTS = 10.0
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)_")
FIRST_STAGE = re.compile(r"_sync\.(meta|stage1)\b")

# top of the compact outline
ASPECT_RANGE = (1.2, 1.35)
CHANNEL_MAX = 40.0
SOFTBIT_CLEARANCE = 150.0
SITE_WIDTH = 0.48
PARTITIONS = {
    "u_carrier0": ("N", "north-west"),
    "u_carrier1": ("FN", "north-east"),
    "u_carrier2": ("FS", "south-west"),
    "u_carrier3": ("S", "south-east"),
}
CHAIN_ORDER = ["u_carrier0", "u_carrier1", "u_carrier3", "u_carrier2"]
EDGE_TOLERANCE = 1.0

# outward normal of each side, and each DEF orientation as a map of vectors
SIDES = {"south": (0, -1), "east": (1, 0), "north": (0, 1), "west": (-1, 0)}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


# the new figure lines are printed for the compact outline only, so that release 1.0's output stays
# as its run records quote it
class Report:
    def __init__(self, extra):
        self.extra = extra
        self.lines = []
        self.faults = []

    def figure(self, text, extra=False):
        if self.extra or not extra:
            self.lines.append(text)

    def fault(self, text):
        self.faults.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_sides(paths, masters, sizes):
    # side of the macro that most of its signal pins touch, in its N orientation
    votes = {master: defaultdict(int) for master in masters}
    for path in paths:
        macro = pin = None
        use = "SIGNAL"
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in votes else None
            elif macro and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif macro and pin and words[0] == "USE":
                use = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and pin and use == "SIGNAL" and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                width, height = sizes[macro]
                gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
                votes[macro][min(gaps, key=gaps.get)] += 1
    return {master: max(sides, key=sides.get) for master, sides in votes.items() if sides}


def turned_side(side, orient):
    x, y = ORIENTATIONS[orient](*SIDES[side])
    return next(name for name, vector in SIDES.items() if vector == (x, y))


def footprint(sizes, master, location, orient):
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return location[0], location[1], location[0] + width, location[1] + height


def covered(region, rects, tolerance=0.01):
    # every piece of the region, cut along the rectangles' edges, lies in one of them
    x1, y1, x2, y2 = region
    xs = sorted({x1, x2} | {value for rect in rects for value in (rect[0], rect[2]) if x1 < value < x2})
    ys = sorted({y1, y2} | {value for rect in rects for value in (rect[1], rect[3]) if y1 < value < y2})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right - left <= tolerance or top - bottom <= tolerance:
                continue
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rx1 <= x <= rx2 and ry1 <= y <= ry2 for rx1, ry1, rx2, ry2 in rects):
                return False
    return True


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "soft_blockages": [], "nets": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            location = (int(x) / design["dbu"], int(y) / design["dbu"]) if x else None
            design["components"][name] = (master, status, location, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", record)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        design["pins"][name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / design["dbu"], int(place.group(2)) / design["dbu"]) if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for record in section.group(1).split(";"):
            if "PLACEMENT" not in record:
                continue
            kind = "soft_blockages" if "SOFT" in record else "blockages"
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
                design[kind].append([int(value) / design["dbu"] for value in rect])

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for record in section.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", record)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record)
        design["nets"][name.group(1)] = {"connections": connections, "layers": set(routed)}
    return design


def connectivity(design):
    sinks = defaultdict(list)
    net_of_pin = {}
    for name, net in design["nets"].items():
        for component, pin in net["connections"]:
            net_of_pin[(component, pin)] = name
            sinks[name].append((component, pin))
    return sinks, net_of_pin


def check_die(report, design, settings):
    outline = settings.get("DIE_AREA")
    if outline is None:
        report.fault("the outline gives no DIE_AREA")
        return
    outline = [float(value) for value in outline.split()]
    die_lx, die_ly, die_ux, die_uy = design["die"]
    report.figure(f"die: {die_ux - die_lx:.2f} x {die_uy - die_ly:.2f} um, outline "
                  f"{outline[2] - outline[0]:.2f} x {outline[3] - outline[1]:.2f} um", extra=True)
    if any(abs(placed - planned) > 0.0005 for placed, planned in zip(design["die"], outline)):
        report.fault(f"die {design['die']} is not the outline's DIE_AREA {outline}")


def check_partition_utilization(report, design, settings, sizes, outline_path):
    components = design["components"]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for master, status, location, orient in components.values():
        if master not in sizes:
            report.fault(f"no LEF size for master {master}")
            continue
        if not master.startswith("sg13g2_fill"):
            cell_area += sizes[master][0] * sizes[master][1]
    target = 100 * float(settings.get("CORE_UTILIZATION_TARGET", "0.53"))
    utilization = 100 * cell_area / core_area
    outline_note = open(outline_path).read()
    first = re.search(r"utilization ([0-9.]+)%", outline_note)
    first = float(first.group(1)) if first else None
    report.figure(f"utilization: {utilization:.1f}% placed, {first}% at the floorplan, target {target:.0f}%")
    if first is None:
        report.fault("the outline records no utilization")
    elif abs(first - target) > 1.0 and "bound by" not in outline_note:
        report.fault(f"floorplan utilization {first}% is off the {target:.0f}% target with no reason recorded")
    if utilization > target + GROWTH_POINTS:
        report.fault(f"placed utilization {utilization:.1f}% exceeds the target by more than {GROWTH_POINTS} points")
    return core


def check_sram_column(report, design, sizes, core):
    components = design["components"]
    srams = sorted(
        ((location[1], name, master, orient) for name, (master, status, location, orient) in components.items()
         if master.startswith("RM_IHPSG13")),
        reverse=True)
    for y, name, master, orient in srams:
        x = components[name][2][0]
        report.figure(f"sram {name}: {master} {orient} at ({x:.2f}, {y:.2f})", extra=True)
    if [(master, orient) for _, _, master, orient in srams] != SRAM_COLUMN:
        report.fault("SRAM column from the north is " +
                     ", ".join(f"{name} {master} {orient}" for _, name, master, orient in srams))
        return
    column_x = {components[name][2][0] for _, name, _, _ in srams}
    if len(column_x) != 1 or abs(min(column_x) - core[0] - WEST_CHANNEL) > 1.0:
        report.fault(f"SRAMs are not in one column {WEST_CHANNEL} um from the west core edge: x = {sorted(column_x)}")
    else:
        # the channel west of the column is kept free of cells over the column's height
        foot = srams[-1][0]
        head = srams[0][0] + sizes[srams[0][2]][1]
        if not any(bx1 <= core[0] + 0.01 and bx2 >= core[0] + WEST_CHANNEL - 0.01 and by1 <= foot and by2 >= head
                   for bx1, by1, bx2, by2 in design["blockages"]):
            report.fault(f"no blockage keeps the {WEST_CHANNEL} um channel west of the SRAM column free of cells")
    for status in {components[name][1] for _, name, _, _ in srams}:
        if status != "FIXED":
            report.fault(f"an SRAM is {status}, not fixed")
    bands = []
    for upper, lower in ((0, 1), (2, 3)):
        top_edge = srams[lower][0] + sizes[srams[lower][2]][1]
        band = srams[upper][0] - top_edge
        bands.append(band)
        if abs(band - BAND) > 0.5:
            report.fault(f"band between {srams[upper][1]} and {srams[lower][1]} is {band:.2f} um, not {BAND}")
    report.figure(f"sram column: {min(column_x) - core[0]:.2f} um off the west core edge, bands "
                  + " and ".join(f"{band:.2f}" for band in bands) + " um", extra=True)

    # keep-out on the pin side, no deeper than the limit
    for y, name, master, orient in srams:
        width, height = sizes[master]
        x = components[name][2][0]
        pin_edge = y if orient == "N" else y + height
        depth = 0.0
        for bx1, by1, bx2, by2 in design["blockages"]:
            if bx1 <= x + 1.0 and bx2 >= x + width - 1.0 and by1 <= pin_edge <= by2:
                depth = max(depth, (pin_edge - by1) if orient == "N" else (by2 - pin_edge))
        if depth <= 0.0:
            report.fault(f"{name} has no keep-out on its pin side")
        elif depth > HALO_PINS_MAX + 0.01:
            report.fault(f"{name} keep-out on its pin side is {depth:.2f} um, over {HALO_PINS_MAX}")
        for other, (other_master, _, location, _) in components.items():
            if other_master.startswith("RM_IHPSG13") or location is None or other_master not in sizes:
                continue
            ox, oy = location
            ow, oh = sizes[other_master]
            if ox < x + width and ox + ow > x and oy < y + height and oy + oh > y:
                report.fault(f"cell {other} overlaps {name}")
                break


def nearest_edge(design, x, y):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    gaps = {"south": y - die_ly, "north": die_uy - y, "west": x - die_lx, "east": die_ux - x}
    side = min(gaps, key=gaps.get)
    return side, gaps[side]


def edge_counts(counts, sides):
    for side in sides:
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(counts[side].items(), key=str))
        yield side, sum(counts[side].values()), layers


def check_partition_pins(report, design, variant):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    layers = COMPACT_PIN_LAYERS if variant == "compact" else PIN_LAYERS
    counts = {side: defaultdict(int) for side in SIDES}
    span = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            report.fault(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        counts[nearest_edge(design, x, y)[0]][pin["layer"]] += 1
        if pin["layer"] not in layers:
            report.fault(f"pin {name} is on {pin['layer']}")
        if variant == "compact":
            # east edge, inner window at the south end
            span.append(y)
            if die_ux - x > EDGE_TOLERANCE:
                report.fault(f"pin {name} is not on the east edge (x = {x})")
            if y < die_ly or y > die_ly + PIN_WINDOW:
                report.fault(f"pin {name} at y = {y} is outside the inner {PIN_WINDOW:.0f} um")
        else:
            # south edge, inner window at the east end
            span.append(x)
            if y - die_ly > 1.0:
                report.fault(f"pin {name} is not on the south edge (y = {y})")
            if x < die_ux - PIN_WINDOW or x > die_ux:
                report.fault(f"pin {name} at x = {x} is outside the inner {PIN_WINDOW:.0f} um")
    for side, count, layer_counts in edge_counts(counts, ("north", "south", "west", "east")):
        report.figure(f"pins {side}: {count}" + (f" ({layer_counts})" if count else ""), extra=True)
    if span:
        axis = "y" if variant == "compact" else "x"
        report.figure(f"pin span: {axis} {min(span):.2f} to {max(span):.2f} um", extra=True)


def check_routing(report, design, settings):
    max_layer = settings.get("MAX_ROUTING_LAYER")
    if max_layer != TOP_SIGNAL_LAYER:
        report.fault(f"MAX_ROUTING_LAYER is {max_layer}, not {TOP_SIGNAL_LAYER}")
    for name, net in design["nets"].items():
        high = {layer for layer in net["layers"] if layer.startswith("TopMetal")}
        if high:
            report.fault(f"signal net {name} is routed on {sorted(high)}")


def check_partition_scan(report, design):
    # scan chains, traced from scan_in through the flops to the lockup latch at scan_out
    components = design["components"]
    sinks, net_of_pin = connectivity(design)
    flops = {name for name, (master, _, _, _) in components.items() if SCAN_FLOP.match(master)}
    chained = set()

    def next_in_chain(net):
        # the scan input behind a net, through any buffers that repair added
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for component, pin in sinks[current]:
                master = components.get(component, ("",))[0]
                if pin == "SCD" and component in flops:
                    return component, False
                if master == LOCKUP and pin == "D":
                    out_net = net_of_pin.get((component, "Q"))
                    return component, any(c == "PIN" for c, _ in sinks.get(out_net, []))
            for component, pin in sinks[current]:
                master = components.get(component, ("",))[0]
                if PASS_THROUGH.match(master) and pin == "A":
                    queue.append(net_of_pin.get((component, "Y" if "_inv_" in master else "X")))
        return None, False

    for k in range(CHAINS):
        net = net_of_pin.get(("PIN", f"scan_in[{k}]"))
        length = 0
        latches = 1
        end = None
        previous = None
        while net:
            component, is_latch = next_in_chain(net)
            if component is None:
                break
            if components.get(component, ("",))[0] == LOCKUP and previous and FIRST_STAGE.search(previous):
                report.fault(f"scan chain {k}: lockup latch {component} follows synchronizer first stage {previous}")
            if is_latch:
                end = component
                break
            if component in chained:
                report.fault(f"scan chain {k} runs into {component} twice")
                break
            chained.add(component)
            previous = component
            if component in flops:
                length += 1
            else:
                latches += 1
            net = net_of_pin.get((component, "Q"))
        if end is None:
            report.fault(f"scan chain {k} does not reach a lockup latch")
            continue
        out_net = net_of_pin.get((end, "Q"))
        if ("PIN", f"scan_out[{k}]") not in sinks.get(out_net, []):
            report.fault(f"lockup latch {end} does not drive scan_out[{k}] directly")
        report.figure(f"scan chain {k}: {length} flops, {latches} lockup latches, ends on {end}")
    if not flops <= chained:
        report.fault(f"{len(flops - chained)} scan flops are in no chain")


def check_partition(report, args, design, settings, sizes):
    if args.variant == "compact":
        check_die(report, design, settings)
    core = check_partition_utilization(report, design, settings, sizes, args.outline)
    check_sram_column(report, design, sizes, core)
    check_partition_pins(report, design, args.variant)
    check_routing(report, design, settings)
    check_partition_scan(report, design)


def setting_numbers(report, settings, name):
    if name not in settings:
        report.fault(f"the settings give no {name}")
        return None
    try:
        return [float(value) for value in settings[name].split()]
    except ValueError:
        report.fault(f"{name} = {settings[name]} is not a list of numbers")
        return None


def check_top_outline(report, design, settings, sizes, outline_path, partition_cell):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    aspect = (die_ux - die_lx) / (die_uy - die_ly)
    report.figure(f"aspect: {aspect:.3f}, limits {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        report.fault(f"die aspect {aspect:.3f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    # own cells without fill, and own srams, over the core less the partitions
    core = setting_numbers(report, settings, "CORE_AREA")
    if core is None:
        return None
    open_area = (core[2] - core[0]) * (core[3] - core[1])
    own_area = 0.0
    missing = set()
    for master, status, location, orient in design["components"].values():
        if master not in sizes:
            missing.add(master)
        elif master == partition_cell:
            open_area -= sizes[master][0] * sizes[master][1]
        elif not master.startswith("sg13g2_fill"):
            own_area += sizes[master][0] * sizes[master][1]
    for master in sorted(missing):
        report.fault(f"no LEF size for master {master}")
    target = 100 * float(settings.get("CORE_UTILIZATION_TARGET", "0.53"))
    utilization = 100 * own_area / open_area
    first = re.search(r"utilization ([0-9.]+)% of", open(outline_path).read())
    first = float(first.group(1)) if first else None
    report.figure(f"utilization: {utilization:.1f}% placed ({own_area:.0f} of {open_area:.0f} um2 outside the "
                  f"partitions), {first}% at the floorplan, target {target:.0f}%")
    if first is None:
        report.fault("the outline records no utilization")
    elif first < target:
        report.fault(f"floorplan utilization {first}% is below the {target:.0f}% target")
    if utilization > target + GROWTH_POINTS:
        report.fault(f"placed utilization {utilization:.1f}% exceeds the target by more than {GROWTH_POINTS} points")
    return core


def check_partition_places(report, design, sizes, core, partition_cell):
    components = design["components"]
    instances = sorted(name for name, (master, _, _, _) in components.items() if master == partition_cell)
    if instances != sorted(PARTITIONS):
        report.fault(f"instances of {partition_cell} are {instances}, not {sorted(PARTITIONS)}")
    boxes = {}
    for name, (orient, corner) in PARTITIONS.items():
        if name not in components or components[name][0] != partition_cell:
            continue
        master, status, location, placed_orient = components[name]
        if location is None or master not in sizes:
            report.fault(f"partition {name} has no place or no size")
            continue
        box = footprint(sizes, master, location, placed_orient)
        boxes[name] = box
        report.figure(f"partition {name}: {status} {placed_orient} at ({location[0]:.2f}, {location[1]:.2f})")
        if status != "FIXED":
            report.fault(f"partition {name} is {status}, not fixed")
        if placed_orient != orient:
            report.fault(f"partition {name} is {placed_orient}, not {orient}")
        x_edge = (box[0], core[0]) if corner.endswith("west") else (box[2], core[2])
        y_edge = (box[3], core[3]) if corner.startswith("north") else (box[1], core[1])
        if abs(x_edge[0] - x_edge[1]) > 0.005 or abs(y_edge[0] - y_edge[1]) > 0.005:
            report.fault(f"partition {name} is not flush with the core's {corner} corner")
    if len(boxes) != len(PARTITIONS):
        report.fault("column and channel are not checked without all four partitions")
        return None
    column = (max(boxes["u_carrier0"][2], boxes["u_carrier2"][2]),
              min(boxes["u_carrier1"][0], boxes["u_carrier3"][0]))
    channel = (max(boxes["u_carrier2"][3], boxes["u_carrier3"][3]),
               min(boxes["u_carrier0"][1], boxes["u_carrier1"][1]))
    return column, channel


def check_column_and_channel(report, design, settings, core, column, channel):
    width = column[1] - column[0]
    height = channel[1] - channel[0]
    planned_width = setting_numbers(report, settings, "TOP_COLUMN_WIDTH")
    planned_height = setting_numbers(report, settings, "TOP_CHANNEL_HEIGHT")
    report.figure(f"column: {width:.2f} um wide, x {column[0]:.2f} to {column[1]:.2f}, outline "
                  f"{planned_width[0] if planned_width else None}")
    report.figure(f"channel: {height:.2f} um high, y {channel[0]:.2f} to {channel[1]:.2f}, outline "
                  f"{planned_height[0] if planned_height else None}, limit {CHANNEL_MAX:.0f}")
    if planned_width and abs(width - planned_width[0]) > 0.01:
        report.fault(f"column is {width:.2f} um wide, not TOP_COLUMN_WIDTH {planned_width[0]:.2f}")
    if planned_height and abs(height - planned_height[0]) > 0.01:
        report.fault(f"channel is {height:.2f} um high, not TOP_CHANNEL_HEIGHT {planned_height[0]:.2f}")
    if height > CHANNEL_MAX:
        report.fault(f"channel is {height:.2f} um high, over {CHANNEL_MAX:.0f}")
    if height <= 0 or width <= 0:
        report.fault("partitions overlap across the column or channel")
        return

    # hard or soft blockages keep the channel beside the column free
    rects = design["blockages"] + design["soft_blockages"]
    for side, region in (("west", (core[0], channel[0], column[0], channel[1])),
                         ("east", (column[1], channel[0], core[2], channel[1]))):
        if not covered(region, rects):
            report.fault(f"no placement blockage covers the channel {side} of the column")


def check_softbit_srams(report, design, settings, sizes, pin_sides, column, channel, sram_cell):
    components = design["components"]
    halo = setting_numbers(report, settings, "TOP_SRAM_HALO")
    back = halo[0] if halo else 0.0
    srams = sorted(name for name, (master, _, _, _) in components.items() if master == sram_cell)
    if len(srams) != 2:
        report.fault(f"{len(srams)} instances of {sram_cell}, not two")
    halves = []
    for name in srams:
        master, status, location, orient = components[name]
        if location is None:
            report.fault(f"soft-bit SRAM {name} is not placed")
            continue
        box = footprint(sizes, master, location, orient)
        half = "north" if (box[1] + box[3]) / 2 > (channel[0] + channel[1]) / 2 else "south"
        halves.append(half)
        offset = box[0] - column[0]
        clearance = box[1] - channel[1] if half == "north" else channel[0] - box[3]
        pin_side = turned_side(pin_sides[master], orient) if master in pin_sides else None

        # keep-out on the pin side from the hard blockages along that edge
        depth = 0.0
        for bx1, by1, bx2, by2 in design["blockages"]:
            if pin_side in ("east", "west"):
                along = by1 <= box[1] + 1.0 and by2 >= box[3] - 1.0
                edge = box[2] if pin_side == "east" else box[0]
                if along and bx1 <= edge <= bx2:
                    depth = max(depth, bx2 - edge if pin_side == "east" else edge - bx1)
            elif pin_side in ("north", "south"):
                along = bx1 <= box[0] + 1.0 and bx2 >= box[2] - 1.0
                edge = box[3] if pin_side == "north" else box[1]
                if along and by1 <= edge <= by2:
                    depth = max(depth, by2 - edge if pin_side == "north" else edge - by1)
        report.figure(f"soft-bit sram {name}: {status} {orient} at ({location[0]:.2f}, {location[1]:.2f}), "
                      f"{half} half, {offset:.2f} um off the column's west edge, {clearance:.2f} um clear of "
                      f"the channel, pins {pin_side}, keep-out {depth:.2f} um")
        if status != "FIXED":
            report.fault(f"soft-bit SRAM {name} is {status}, not fixed")
        if orient != "W":
            report.fault(f"soft-bit SRAM {name} is {orient}, not W (R90)")
        if box[0] < column[0] - 0.005 or box[2] > column[1] + 0.005:
            report.fault(f"soft-bit SRAM {name} spans x {box[0]:.2f} to {box[2]:.2f}, outside the column")
        if not -0.005 <= offset <= back + SITE_WIDTH + 0.005:
            report.fault(f"soft-bit SRAM {name} is {offset:.2f} um off the column's west edge, "
                         f"over {back + SITE_WIDTH:.2f}")
        if clearance < SOFTBIT_CLEARANCE:
            report.fault(f"soft-bit SRAM {name} is {clearance:.2f} um clear of the channel, "
                         f"under {SOFTBIT_CLEARANCE:.0f}")
        if pin_side is None:
            report.fault(f"no signal pins of {master} in the LEFs")
        elif pin_side != "east":
            report.fault(f"soft-bit SRAM {name} has its pins {pin_side}, not east")
        if depth <= 0.0:
            report.fault(f"soft-bit SRAM {name} has no keep-out on its pin side")
        elif depth > HALO_PINS_MAX + 0.01:
            report.fault(f"soft-bit SRAM {name} keep-out on its pin side is {depth:.2f} um, over {HALO_PINS_MAX}")
        for other, (other_master, _, other_location, other_orient) in components.items():
            if other == name or other_location is None or other_master not in sizes:
                continue
            ox1, oy1, ox2, oy2 = footprint(sizes, other_master, other_location, other_orient)
            if ox1 < box[2] - 0.001 and ox2 > box[0] + 0.001 and oy1 < box[3] - 0.001 and oy2 > box[1] + 0.001:
                report.fault(f"{other} overlaps soft-bit SRAM {name}")
                break
    if sorted(halves) != ["north", "south"]:
        report.fault(f"soft-bit SRAMs are in the {' and '.join(halves) or 'no'} half, not one in each")


def top_pin_place(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.endswith(("_clk", "_rst_n")) or base in ("test_mode", "scan_en", "scan_in", "scan_out"):
        return "south", "column"
    if base.startswith("s_axi_") or base in ("irq", "idle"):
        return "north", "column"
    if base.startswith("fe_"):
        return "west", "channel"
    if base.startswith("dec_"):
        return "east", "channel"
    return None, None


def check_top_pins(report, design, column, channel):
    counts = {side: defaultdict(int) for side in SIDES}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            report.fault(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        side, gap = nearest_edge(design, x, y)
        if gap > EDGE_TOLERANCE:
            report.fault(f"pin {name} at ({x}, {y}) is on no edge")
            continue
        counts[side][pin["layer"]] += 1
        planned, span = top_pin_place(name)
        if planned is None:
            report.fault(f"pin {name} belongs to no pin group")
            continue
        if side != planned:
            report.fault(f"pin {name} is on the {side} edge, not the {planned}")
        elif span == "column" and not column[0] <= x <= column[1]:
            report.fault(f"pin {name} at x = {x} is outside the column, x {column[0]:.2f} to {column[1]:.2f}")
        elif span == "channel" and not channel[0] <= y <= channel[1]:
            report.fault(f"pin {name} at y = {y} is outside the channel, y {channel[0]:.2f} to {channel[1]:.2f}")
    for side, count, layers in edge_counts(counts, ("north", "south", "west", "east")):
        report.figure(f"pins {side}: {count}" + (f" ({layers})" if count else ""))


def check_top_scan(report, design, partition_cell):
    # chip chains: the top's own segment, then each partition from its scan_in to its scan_out
    components = design["components"]
    sinks, net_of_pin = connectivity(design)
    flops = {name for name, (master, _, _, _) in components.items() if SCAN_FLOP.match(master)}
    chained = set()

    def next_in_chain(net):
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, buffers = queue.pop(0)
            if current is None or current in visited:
                continue
            visited.add(current)
            for component, pin in sinks[current]:
                master = components.get(component, ("",))[0]
                if component == "PIN" and pin.startswith("scan_out["):
                    return "out", pin, buffers
                if pin == "SCD" and component in flops:
                    return "flop", component, buffers
                if master == LOCKUP and pin == "D":
                    return "latch", component, buffers
                if master == partition_cell and pin.startswith("scan_in["):
                    return "partition", f"{component} {pin}", buffers
            for component, pin in sinks[current]:
                master = components.get(component, ("",))[0]
                if PASS_THROUGH.match(master) and pin == "A":
                    queue.append((net_of_pin.get((component, "Y" if "_inv_" in master else "X")), buffers + 1))
        return None, None, 0

    for k in range(CHAINS):
        net = net_of_pin.get(("PIN", f"scan_in[{k}]"))
        top_flops = latches = 0
        order = []
        end = None
        tail = 0
        previous = None
        while net:
            kind, item, buffers = next_in_chain(net)
            if kind is None:
                break
            if kind == "out":
                end, tail = item, buffers
                break
            if kind == "partition":
                instance, pin = item.split()
                if pin != f"scan_in[{k}]":
                    report.fault(f"scan chain {k} enters {instance} at {pin}")
                if instance in order:
                    report.fault(f"scan chain {k} runs into {instance} twice")
                    break
                order.append(instance)
                previous = None
                net = net_of_pin.get((instance, f"scan_out[{k}]"))
                continue
            if kind == "latch" and previous and FIRST_STAGE.search(previous):
                report.fault(f"scan chain {k}: lockup latch {item} follows synchronizer first stage {previous}")
            if item in chained:
                report.fault(f"scan chain {k} runs into {item} twice")
                break
            if kind == "flop" and order:
                report.fault(f"scan chain {k}: top flop {item} follows partition {order[-1]}")
            chained.add(item)
            previous = item
            if kind == "flop":
                top_flops += 1
            else:
                latches += 1
            net = net_of_pin.get((item, "Q"))
        report.figure(f"scan chain {k}: {top_flops} top flops, {latches} lockup latches, then "
                      f"{' '.join(order) or 'no partition'}, {tail} buffers to {end or 'no scan_out'}")
        if end != f"scan_out[{k}]":
            report.fault(f"scan chain {k} does not reach scan_out[{k}]" + (f" but {end}" if end else ""))
        if order != CHAIN_ORDER:
            report.fault(f"scan chain {k} runs through {' '.join(order) or 'no partition'}, "
                         f"not {' '.join(CHAIN_ORDER)}")
    if not flops <= chained:
        missed = sorted(flops - chained)
        report.fault(f"{len(missed)} top scan flops are in no chain, first {missed[0]}")


def check_top(report, args, design, settings, sizes):
    partition_cell = settings.get("PARTITION_CELL", "carrier_rx")
    sram_cell = settings.get("SOFTBIT_SRAM_CELL", "RM_IHPSG13_2P_512x32_c2_bm_bist")
    check_die(report, design, settings)
    core = check_top_outline(report, design, settings, sizes, args.outline, partition_cell)
    places = check_partition_places(report, design, sizes, core, partition_cell) if core else None
    if places is None:
        report.fault("column, channel, soft-bit SRAMs and pins are not checked")
    else:
        column, channel = places
        check_column_and_channel(report, design, settings, core, column, channel)
        pin_sides = read_pin_sides(args.lef, [sram_cell], sizes)
        check_softbit_srams(report, design, settings, sizes, pin_sides, column, channel, sram_cell)
        check_top_pins(report, design, column, channel)
    check_routing(report, design, settings)
    check_top_scan(report, design, partition_cell)


def run(args, def_file):
    report = Report(extra=args.variant == "compact")
    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.config + [args.outline])
    design = read_def(def_file)
    if args.level == "top":
        check_top(report, args, design, settings, sizes)
    else:
        check_partition(report, args, design, settings, sizes)
    return report


def show(report, out):
    for line in report.lines:
        print(line, file=out)
    for fault in report.faults:
        print(f"FAULT: {fault}", file=out)
    if report.faults:
        print(f"check_floorplan: {len(report.faults)} faults", file=out)
    else:
        print("check_floorplan: clean", file=out)


def pin_record(text, name):
    # the span of one pin's record in the PINS section
    pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    match = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?;", text[pins.start():pins.end()], re.S | re.M)
    return pins.start() + match.start(), pins.start() + match.end()


def move_pin(text, name, x, y, dbu):
    start, end = pin_record(text, name)
    record = re.sub(r"(\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", rf"\g<1>{round(x * dbu)} {round(y * dbu)}\2",
                    text[start:end])
    return text[:start] + record + text[end:]


def move_component(text, name, dx, dy, dbu):
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ .*?\( )(-?\d+) (-?\d+)( \))", re.M)
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + round(dx * dbu)} "
                                 f"{int(m.group(3)) + round(dy * dbu)}{m.group(4)}", text, count=1)


def first_signal_pin(design, prefix=""):
    return next(name for name, pin in sorted(design["pins"].items())
                if pin["use"] not in ("POWER", "GROUND") and name.startswith(prefix) and pin["location"])


def cut_scan_input(text):
    # the first scan data input in the nets is renamed, so the chain through it ends there
    nets = re.search(r"^NETS \d+ ;", text, re.M).end()
    position = text.index(" SCD )", nets)
    return text[:position] + " SCE )" + text[position + len(" SCD )"):]


def broken_copies(args, design, settings):
    # each case: a name, the broken DEF text's maker and a pattern that one of its new faults must match
    dbu = design["dbu"]
    die_lx, die_ly, die_ux, die_uy = design["die"]
    cases = []
    if args.level == "top":
        sram_cell = settings.get("SOFTBIT_SRAM_CELL", "RM_IHPSG13_2P_512x32_c2_bm_bist")
        sram = sorted(name for name, (master, _, _, _) in design["components"].items() if master == sram_cell)[0]
        cases.append((f"soft-bit SRAM {sram} turned N",
                      lambda text: re.sub(r"^(\s*- " + re.escape(sram) + r" .*\) )W ;", r"\1N ;", text, count=1,
                                          flags=re.M),
                      r"soft-bit SRAM .* is N, not W"))
        cases.append(("upper partitions moved up 10 um, channel widened",
                      lambda text: move_component(move_component(text, "u_carrier0", 0, 10, dbu),
                                                  "u_carrier1", 0, 10, dbu),
                      r"channel is \S+ um high"))
        dec_pin = next(name for name in sorted(design["pins"]) if top_pin_place(name) == ("east", "channel"))
        centre_x = (die_lx + die_ux) / 2
        cases.append((f"{dec_pin} moved to the north edge",
                      lambda text: move_pin(text, dec_pin, centre_x, die_uy - 0.36, dbu),
                      rf"pin {re.escape(dec_pin)} is on the north edge"))
        cases.append(("first soft blockage, over the channel, removed",
                      lambda text: re.sub(r"^BLOCKAGES (\d+) ;(.*?)^\s*- PLACEMENT \+ SOFT RECT[^;]*;\n",
                                          lambda m: f"BLOCKAGES {int(m.group(1)) - 1} ;{m.group(2)}", text,
                                          count=1, flags=re.S | re.M),
                      r"no placement blockage covers the channel"))
        cases.append(("chain 0 enters u_carrier3 before u_carrier1",
                      lambda text: text.replace("( u_carrier1 scan_in[0] )", "( SWAP )")
                      .replace("( u_carrier3 scan_in[0] )", "( u_carrier1 scan_in[0] )")
                      .replace("( SWAP )", "( u_carrier3 scan_in[0] )"),
                      r"scan chain 0 runs through"))
    else:
        pin = first_signal_pin(design)
        x, y = design["pins"][pin]["location"]
        if args.variant == "compact":
            outside = (x, die_ly + PIN_WINDOW + 50)
            layer = ("Metal3", "Metal2")
        else:
            outside = (die_ux - PIN_WINDOW - 50, y)
            layer = ("Metal2", "Metal3")
        cases.append((f"{pin} moved out of the pin window",
                      lambda text: move_pin(text, pin, outside[0], outside[1], dbu),
                      rf"pin {re.escape(pin)} at [xy] = \S+ is outside the inner"))
        layer_pin = first_signal_pin_on(design, layer[0])
        cases.append((f"{layer_pin} moved from {layer[0]} to {layer[1]}",
                      lambda text: relayer_pin(text, layer_pin, layer[0], layer[1]),
                      rf"pin {re.escape(layer_pin)} is on {layer[1]}"))
    if args.variant == "compact":
        cases.append(("die widened by one site",
                      lambda text: re.sub(r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)",
                                          lambda m: f"{m.group(1)}{int(m.group(2)) + round(SITE_WIDTH * dbu)}",
                                          text, count=1, flags=re.M),
                      r"is not the outline's DIE_AREA"))
    cases.append(("first scan data input in the nets cut",
                  cut_scan_input,
                  r"scan chain \d+ does not reach|scan flops are in no chain"))
    return cases


def first_signal_pin_on(design, layer):
    return next(name for name, pin in sorted(design["pins"].items())
                if pin["use"] not in ("POWER", "GROUND") and pin["layer"] == layer)


def relayer_pin(text, name, old, new):
    start, end = pin_record(text, name)
    return text[:start] + text[start:end].replace(f"LAYER {old} ", f"LAYER {new} ") + text[end:]


def self_test(args):
    os.makedirs(args.self_test, exist_ok=True)
    good = run(args, args.def_file)
    print(f"== good: {args.def_file}")
    show(good, sys.stdout)
    passed = not good.faults
    if good.faults:
        print("self-test: the good DEF is not clean")

    design = read_def(args.def_file)
    settings = read_settings(args.config + [args.outline])
    text = open(args.def_file).read()
    for index, (name, make, expected) in enumerate(broken_copies(args, design, settings), 1):
        broken = make(text)
        path = os.path.join(args.self_test, f"broken_{index}.def")
        with open(path, "w") as out:
            out.write(broken)
        print(f"== case {index}: {name} ({path})")
        if broken == text:
            print(f"self-test case {index}: the copy is unchanged, MISS")
            passed = False
            continue
        report = run(args, path)
        show(report, sys.stdout)
        new = [fault for fault in report.faults if fault not in good.faults]
        hit = any(re.search(expected, fault) for fault in new)
        print(f"self-test case {index}: {len(new)} new faults, expected fault "
              f"{'seen' if hit else 'not seen'}, {'caught' if hit else 'MISS'}")
        passed = passed and hit
    print(f"self-test: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", nargs="+", required=True, help="settings files, later ones win")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--variant", choices=("base", "compact"), default="base")
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    parser.add_argument("--self-test", metavar="WORKDIR",
                        help="check broken copies of the DEF, written here, and pass only if each fails")
    args = parser.parse_args()
    if args.level == "top" and args.variant != "compact":
        parser.error("--level top is checked for --variant compact only")

    if args.self_test:
        return self_test(args)
    report = run(args, args.def_file)
    show(report, sys.stdout)
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
