"""Write DIE_AREA and CORE_AREA for a target (cells + SRAMs) / core.

The core keeps an aspect of 1.49 and never shrinks below what the SRAM
column and the strip along the spine edge need. The compact outline keeps
the area and takes a fixed height of 343 rows, so that four copies, the
top's centre column and its channel make a die of about 1.27:1.
"""
import argparse
import math
import re

SITE_X = 0.48
ROW_Y = 3.78
TRACK_Y = 0.42
MARGIN_X = 21 * SITE_X
MARGIN_Y = 3 * ROW_Y
ASPECT = 1.49

# sram column: three 512x64 and one 64x64, two 70 um bands, a back-to-back gap
SRAM_WIDTH = 784.48
COLUMN_HEIGHT = 3 * 191.34 + 64.36 + 2 * 70.0 + 2 * ROW_Y
MIN_CORE_WIDTH = SRAM_WIDTH + 500.0
MIN_CORE_HEIGHT = COLUMN_HEIGHT + 150.0
COMPACT_ROWS = 343


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("area_report")
    parser.add_argument("output")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--outline", choices=["base", "compact"], default="base")
    parser.add_argument("--frozen-area", type=float,
                        help="the synthesized area from which the outline was fixed, in place of the report's")
    args = parser.parse_args()

    text = open(args.area_report).read()
    match = re.search(r"area\s+([0-9.]+)", text)
    if not match:
        raise SystemExit(f"{args.area_report}: no area figure")
    area = float(match.group(1))
    basis = args.frozen_area if args.frozen_area else area

    core_area = basis / args.utilization
    if args.outline == "compact":
        height = COMPACT_ROWS * ROW_Y
        width = core_area / height
    else:
        height = math.sqrt(core_area / ASPECT)
        width = height * ASPECT
    bound = []
    if width < MIN_CORE_WIDTH:
        bound.append("sram column width")
    if height < MIN_CORE_HEIGHT:
        bound.append("sram column height")
    width = max(width, MIN_CORE_WIDTH)
    height = max(height, MIN_CORE_HEIGHT)

    core_width = up(width, SITE_X)
    core_height = up(height, ROW_Y)
    die_width = up(core_width + 2 * MARGIN_X, SITE_X)
    die_height = up(core_height + 2 * MARGIN_Y, TRACK_Y)
    utilization = area / (core_width * core_height)

    with open(args.output, "w") as out:
        outline = ", compact outline" if args.outline == "compact" else ""
        out.write(f"# written by outline.py from {args.area_report}{outline}\n")
        frozen = f" (outline fixed from {basis:.0f} um2)" if args.frozen_area else ""
        out.write(f"# synthesized area {area:.0f} um2{frozen}, utilization {100 * utilization:.1f}%")
        out.write(f", bound by {' and '.join(bound)}\n" if bound else "\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
                  f"{MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}\n")
        out.write(f"export CORE_UTILIZATION_TARGET = {args.utilization}\n")
    print(f"outline {die_width:.2f} x {die_height:.2f} um, utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
