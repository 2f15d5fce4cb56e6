#!/usr/bin/env python3
"""Hold a placed partition to its floorplan and scan targets.

Reads the placed DEF, the cell and macro LEFs and the flow's settings, and
exits non-zero with one line for each target that is missed.
"""
import argparse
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
TOP_SIGNAL_LAYER = "Metal5"
CHAINS = 6
GROWTH_POINTS = 10.0
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)_")
FIRST_STAGE = re.compile(r"_sync\.(meta|stage1)\b")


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
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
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
            if "PLACEMENT" not in record or "SOFT" in record:
                continue
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
                design["blockages"].append([int(value) / design["dbu"] for value in rect])

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for record in section.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", record)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record)
        design["nets"][name.group(1)] = {"connections": connections, "layers": set(routed)}
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    sizes = read_lef_sizes(args.lef)
    settings = read_settings([args.config, args.outline])
    design = read_def(args.def_file)
    components = design["components"]
    die_lx, die_ly, die_ux, die_uy = design["die"]

    # utilization, (cells + srams) / core
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for master, status, location, orient in components.values():
        if master not in sizes:
            faults.append(f"no LEF size for master {master}")
            continue
        if not master.startswith("sg13g2_fill"):
            cell_area += sizes[master][0] * sizes[master][1]
    target = 100 * float(settings.get("CORE_UTILIZATION_TARGET", "0.53"))
    utilization = 100 * cell_area / core_area
    outline_note = open(args.outline).read()
    first = re.search(r"utilization ([0-9.]+)%", outline_note)
    first = float(first.group(1)) if first else None
    print(f"utilization: {utilization:.1f}% placed, {first}% at the floorplan, target {target:.0f}%")
    if first is None:
        faults.append("the outline records no utilization")
    elif abs(first - target) > 1.0 and "bound by" not in outline_note:
        faults.append(f"floorplan utilization {first}% is off the {target:.0f}% target with no reason recorded")
    if utilization > target + GROWTH_POINTS:
        faults.append(f"placed utilization {utilization:.1f}% exceeds the target by more than {GROWTH_POINTS} points")

    # srams: one column beside the west channel, pins facing across the bands and the state SRAM's south
    srams = sorted(
        ((location[1], name, master, orient) for name, (master, status, location, orient) in components.items()
         if master.startswith("RM_IHPSG13")),
        reverse=True)
    if [(master, orient) for _, _, master, orient in srams] != SRAM_COLUMN:
        faults.append("SRAM column from the north is " +
                      ", ".join(f"{name} {master} {orient}" for _, name, master, orient in srams))
    else:
        column_x = {components[name][2][0] for _, name, _, _ in srams}
        if len(column_x) != 1 or abs(min(column_x) - core[0] - WEST_CHANNEL) > 1.0:
            faults.append(f"SRAMs are not in one column {WEST_CHANNEL} um from the west core edge: x = {sorted(column_x)}")
        else:
            # the channel west of the column is kept free of cells over the column's height
            foot = srams[-1][0]
            head = srams[0][0] + sizes[srams[0][2]][1]
            if not any(bx1 <= core[0] + 0.01 and bx2 >= core[0] + WEST_CHANNEL - 0.01 and by1 <= foot and by2 >= head
                       for bx1, by1, bx2, by2 in design["blockages"]):
                faults.append(f"no blockage keeps the {WEST_CHANNEL} um channel west of the SRAM column free of cells")
        for status in {components[name][1] for _, name, _, _ in srams}:
            if status != "FIXED":
                faults.append(f"an SRAM is {status}, not fixed")
        for upper, lower in ((0, 1), (2, 3)):
            top_edge = srams[lower][0] + sizes[srams[lower][2]][1]
            band = srams[upper][0] - top_edge
            if abs(band - BAND) > 0.5:
                faults.append(f"band between {srams[upper][1]} and {srams[lower][1]} is {band:.2f} um, not {BAND}")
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
                faults.append(f"{name} has no keep-out on its pin side")
            elif depth > HALO_PINS_MAX + 0.01:
                faults.append(f"{name} keep-out on its pin side is {depth:.2f} um, over {HALO_PINS_MAX}")
            for other, (other_master, _, location, _) in components.items():
                if other_master.startswith("RM_IHPSG13") or location is None or other_master not in sizes:
                    continue
                ox, oy = location
                ow, oh = sizes[other_master]
                if ox < x + width and ox + ow > x and oy < y + height and oy + oh > y:
                    faults.append(f"cell {other} overlaps {name}")
                    break

    # pins: south edge, inner window at the east end, Metal2 and Metal4
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        if pin["layer"] not in PIN_LAYERS:
            faults.append(f"pin {name} is on {pin['layer']}")
        if y - die_ly > 1.0:
            faults.append(f"pin {name} is not on the south edge (y = {y})")
        if x < die_ux - PIN_WINDOW or x > die_ux:
            faults.append(f"pin {name} at x = {x} is outside the inner {PIN_WINDOW:.0f} um")

    # routing layers
    max_layer = settings.get("MAX_ROUTING_LAYER")
    if max_layer != TOP_SIGNAL_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {max_layer}, not {TOP_SIGNAL_LAYER}")
    for name, net in design["nets"].items():
        high = {layer for layer in net["layers"] if layer.startswith("TopMetal")}
        if high:
            faults.append(f"signal net {name} is routed on {sorted(high)}")

    # scan chains, traced from scan_in through the flops to the lockup latch at scan_out
    sinks = defaultdict(list)
    net_of_pin = {}
    for name, net in design["nets"].items():
        for component, pin in net["connections"]:
            net_of_pin[(component, pin)] = name
            sinks[name].append((component, pin))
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
                faults.append(f"scan chain {k}: lockup latch {component} follows synchronizer first stage {previous}")
            if is_latch:
                end = component
                break
            if component in chained:
                faults.append(f"scan chain {k} runs into {component} twice")
                break
            chained.add(component)
            previous = component
            if component in flops:
                length += 1
            else:
                latches += 1
            net = net_of_pin.get((component, "Q"))
        if end is None:
            faults.append(f"scan chain {k} does not reach a lockup latch")
            continue
        out_net = net_of_pin.get((end, "Q"))
        if ("PIN", f"scan_out[{k}]") not in sinks.get(out_net, []):
            faults.append(f"lockup latch {end} does not drive scan_out[{k}] directly")
        print(f"scan chain {k}: {length} flops, {latches} lockup latches, ends on {end}")
    if not flops <= chained:
        faults.append(f"{len(flops - chained)} scan flops are in no chain")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
