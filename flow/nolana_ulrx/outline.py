"""Size the top's outline around the four partitions.

Writes a make fragment with DIE_AREA and CORE_AREA. The core is two
partitions wide plus the logic column, and two partitions high plus the
spine. The spine is sized so that (own cells + own SRAMs) / (core less the
partitions) is the target, but never lower than the soft-bit SRAM row with
its pin band and the routing strip above it.

The compact outline puts the top's logic in one centre column between the
partition columns, as narrow as a soft-bit SRAM turned on its side and the
strip beside its pins allow, and a channel of whole rows between the
partition rows.
"""
import argparse
import math
import re

SITE_X = 0.48
ROW_Y = 3.78
MARGIN_X = 42 * SITE_X
MARGIN_Y = 6 * ROW_Y
COLUMN = 250 * SITE_X
STRIP = 30.0
BAND = 80.0
# compact outline: a turned SRAM's back keep-out, its pin-side keep-out and the strip beside its pins
# for its own nets and the trunks; the channel is the most whole rows under 40 um
HALO_BACK = 2.0
HALO_PINS = 10.0
PIN_STRIP = 88.0
CHANNEL = math.floor(40.0 / ROW_Y) * ROW_Y


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def lef_sizes(paths):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition", default="carrier_rx")
    parser.add_argument("--sram", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--outline", choices=["base", "compact"], default="base")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    for name in (args.partition, args.sram):
        if name not in sizes:
            raise SystemExit(f"{name}: no SIZE in the LEF files given")

    # instances by master, from the top module of the netlist
    counts = {}
    cell = re.compile(r"^\s*\\?([A-Za-z_][\w$]*)\s+(#\(.*\)\s*)?\\?\S+\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for line in open(args.netlist):
        match = cell.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    unknown = sorted(m for m in counts if m not in sizes)
    if unknown:
        raise SystemExit(f"{args.netlist}: masters without a LEF size: {' '.join(unknown)}")

    part_w, part_h = sizes[args.partition]
    sram_w, sram_h = sizes[args.sram]
    if counts.get(args.partition) != 4 or counts.get(args.sram) != 2:
        raise SystemExit(f"{args.netlist}: expected 4 {args.partition} and 2 {args.sram}")
    cells = sum(n for m, n in counts.items() if m not in (args.partition, args.sram))
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items()
                    if m not in (args.partition, args.sram))
    sram_area = 2 * sram_w * sram_h
    own = cell_area + sram_area

    partitions = 4 * part_w * part_h
    if args.outline == "compact":
        compact(args, part_w, part_h, sram_h, partitions, cells, cell_area, sram_area)
        return
    core_width = up(2 * part_w + COLUMN, SITE_X)
    spine_target = (own / args.utilization + partitions) / core_width - 2 * part_h
    spine_floor = STRIP + sram_h + BAND
    spine = max(spine_target, spine_floor)
    core_height = up(2 * part_h + spine, ROW_Y)
    spine = core_height - 2 * part_h
    free = core_width * core_height - partitions
    utilization = own / free

    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    with open(args.output, "w") as out:
        out.write(f"# written by outline.py from {args.netlist}\n")
        out.write(f"# own cells {cells}, {cell_area:.0f} um2, own SRAMs {sram_area:.0f} um2\n")
        out.write(f"# spine {spine:.2f} um, utilization {100 * utilization:.1f}% of {free:.0f} um2")
        if spine_target < spine_floor:
            out.write(f", bound by the soft-bit SRAM row ({args.utilization:.0%} would need a "
                      f"{spine_target:.0f} um spine)\n")
        else:
            out.write("\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
                  f"{MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}\n")
        out.write(f"export TOP_COLUMN_WIDTH = {COLUMN:.2f}\n")
        out.write(f"export TOP_SRAM_STRIP = {STRIP:.2f}\n")
    print(f"outline {die_width:.2f} x {die_height:.2f} um, spine {spine:.2f} um, "
          f"own cells {cells} ({cell_area:.0f} um2), utilization {100 * utilization:.1f}%")


def compact(args, part_w, part_h, sram_h, partitions, cells, cell_area, sram_area):
    own = cell_area + sram_area
    column = up(sram_h + HALO_BACK + HALO_PINS + PIN_STRIP, SITE_X)
    core_width = up(2 * part_w + column, SITE_X)
    core_height = up(2 * part_h + CHANNEL, ROW_Y)
    free = core_width * core_height - partitions
    utilization = own / free
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    with open(args.output, "w") as out:
        out.write(f"# written by outline.py from {args.netlist}, compact outline\n")
        out.write(f"# own cells {cells}, {cell_area:.0f} um2, own SRAMs {sram_area:.0f} um2\n")
        out.write(f"# centre column {column:.2f} um, channel {CHANNEL:.2f} um, aspect {die_width / die_height:.2f}, "
                  f"utilization {100 * utilization:.1f}% of {free:.0f} um2\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
                  f"{MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}\n")
        out.write(f"export TOP_COLUMN_WIDTH = {column:.2f}\n")
        out.write(f"export TOP_CHANNEL_HEIGHT = {CHANNEL:.2f}\n")
        out.write(f"export TOP_SRAM_HALO = {HALO_BACK:.2f} {HALO_PINS:.2f}\n")
    print(f"outline {die_width:.2f} x {die_height:.2f} um, centre column {column:.2f} um, channel {CHANNEL:.2f} um, "
          f"own cells {cells} ({cell_area:.0f} um2), utilization {100 * utilization:.1f}%")
    if utilization < args.utilization:
        print(f"utilization {100 * utilization:.1f}% is under the target of {100 * args.utilization:.0f}%")


if __name__ == "__main__":
    main()
