import argparse
import os
import re
import sys

LIMIT = 0.10
HOLD_NAME = re.compile(r"hold\d+$")
SPARE_NAME = re.compile(r"spare_\d+_")
SRAM_INPUT = re.compile(r"[AB]_(DIN|BM|ADDR)\b")
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def cell_sizes(lef):
    sizes = {}
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        raise ValueError(f"no cell sizes in {lef}")
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def components_of(text):
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unparsed component: {entry.strip()[:80]}")
        components[words[1]] = words[2]
    return components


def spares(def_path, sizes):
    """area and count of the spare cells, which stand among the standard cells"""
    with open(def_path) as handle:
        components = components_of(handle.read())
    found = [sizes[master] for instance, master in components.items()
             if SPARE_NAME.match(instance) and master in sizes]
    return sum(found), len(found)


def measure(def_path, sizes):
    with open(def_path) as handle:
        text = handle.read()
    components = components_of(text)

    # drivers of the SRAM inputs, through chains of delay cells
    drivers = {}
    sram_inputs = []
    for entry in section(text, "NETS").split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        driver = None
        for instance, pin in pins:
            master = components.get(instance, "")
            if master.startswith("sg13g2_dlygate") and pin == "X":
                driver = instance
        for instance, pin in pins:
            master = components.get(instance, "")
            if master.startswith("sg13g2_dlygate") and pin == "A" or master.startswith("RM_IHPSG13") and SRAM_INPUT.match(pin):
                drivers[(instance, pin)] = driver
                if master.startswith("RM_IHPSG13"):
                    sram_inputs.append((instance, pin))
    sram_delays = set()
    for key in sram_inputs:
        driver = drivers[key]
        while driver and driver not in sram_delays:
            sram_delays.add(driver)
            driver = drivers.get((driver, "A"))

    standard = 0.0
    cells = 0
    hold = 0.0
    hold_count = 0
    delay = 0.0
    delay_count = 0
    for instance, master in components.items():
        if master not in sizes or master.startswith(PHYSICAL_ONLY):
            continue
        area = sizes[master]
        standard += area
        cells += 1
        if instance in sram_delays:
            delay += area
            delay_count += 1
        elif HOLD_NAME.match(instance):
            hold += area
            hold_count += 1
    if cells == 0:
        raise ValueError("no standard cells")
    return standard, cells, hold, hold_count, delay, delay_count, len(sram_inputs)


def report(def_path, sizes):
    standard, cells, hold, hold_count, delay, delay_count, sram_pins = measure(def_path, sizes)
    share = (hold + delay) / standard
    print(f"{os.path.basename(def_path)}: standard cells {standard:.0f} um2 ({cells} cells)")
    print(f"  hold repair cells elsewhere {hold:.0f} um2 ({hold_count} cells)")
    print(f"  SRAM input delay cells {delay:.0f} um2 ({delay_count} cells at {sram_pins} SRAM input pins)")
    spare_area, spare_count = spares(def_path, sizes)
    if spare_count:
        print(f"  spare cells {spare_area:.0f} um2 ({spare_count} cells), standard cells and no hold buffers")
    print(f"  hold buffers {hold + delay:.0f} um2, {100 * share:.2f}% of standard-cell area (limit {100 * LIMIT:.0f}%)")
    return share <= LIMIT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", required=True, help="the standard-cell LEF")
    parser.add_argument("--work", help="folder for the self-test's bad inputs")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        sizes = cell_sizes(args.lef)
        if not args.self_test:
            passed = report(args.def_path, sizes)
            print(f"hold buffer area: {'PASS' if passed else 'FAIL'}")
            return 0 if passed else 1
    except (OSError, ValueError) as error:
        print(f"FAIL: hold buffer area: {error}")
        return 1

    # bad inputs: every fourth cell renamed as the repair names its cells, which
    # must fail the limit, and a DEF cut off inside its components, which must
    # fail to read
    os.makedirs(args.work, exist_ok=True)
    with open(args.def_path) as handle:
        text = handle.read()
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        return f"    - hold{900000 + count} {match.group(2)}" if count % 4 == 0 else match.group(0)

    renamed = re.sub(r"^    - (\S+) (sg13g2_\S+)", rename, text, flags=re.M)
    renamed_path = os.path.join(args.work, "renamed.def")
    with open(renamed_path, "w") as handle:
        handle.write(renamed)
    cut_path = os.path.join(args.work, "cut.def")
    with open(cut_path, "w") as handle:
        handle.write(text[: text.index("END COMPONENTS") - 2000])

    failures = 0
    if report(renamed_path, sizes):
        print("FAIL: self-test: a quarter of the cells named as hold repair passed")
        failures += 1
    try:
        report(cut_path, sizes)
        print("FAIL: self-test: a cut DEF was read")
        failures += 1
    except ValueError as error:
        print(f"cut DEF: {error}")
    if failures:
        return 1
    print("self-test: the check fails on a DEF over the limit and on a cut DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
