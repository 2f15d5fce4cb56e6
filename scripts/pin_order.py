import argparse
import hashlib
import os
import re
import shutil
import sys
import textwrap
import tomllib

EDGES = ["north", "east", "south", "west"]
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCKS = re.compile(r"\[get_clocks \{([^}]*)\}\]")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# commands that name no port, or whose port settings the table leaves out
IGNORED = {"current_design", "set_clock_uncertainty", "set_timing_derate", "set_driving_cell", "set_load",
           "set_propagated_clock"}


class Port:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction.lower()
        self.use = use
        self.shapes = []
        self.position = None
        self.edge = None


def read_ports(path):
    """the database's ports, their shapes and the die, as the layout tool listed them"""
    ports = {}
    die = None
    count = None
    port = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                die = [float(word) for word in words[1:]]
            elif words[0] == "port" and len(words) == 4:
                port = Port(*words[1:])
                ports[port.name] = port
            elif words[0] == "shape" and len(words) == 6 and port:
                port.shapes.append((words[1], *[float(word) for word in words[2:]]))
            elif words[0] == "ports" and len(words) == 2:
                count = int(words[1])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if die is None or count is None:
        raise ValueError(f"{path}: no die or no port count")
    if count != len(ports):
        raise ValueError(f"{path}: {len(ports)} ports listed, the database counts {count}")
    return ports, die


def read_def(path):
    """name, direction, use, layer and placed centre of every pin in the DEF's PINS section"""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path}: no units or no PINS section")
    scale = float(units.group(1))
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", entry)
        if not head:
            raise ValueError(f"{path}: unparsed pin: {entry.strip()[:80]}")
        name = head.group(1).replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not layers or not placed:
            raise ValueError(f"{path}: pin {name} has no layer or no placement in orientation N")
        x, y = (int(value) for value in placed.groups())
        shapes = [(layer, (x + int(x1)) / scale, (y + int(y1)) / scale, (x + int(x2)) / scale, (y + int(y2)) / scale)
                  for layer, x1, y1, x2, y2 in layers]
        pins[name] = (head.group(2).lower(), head.group(3), shapes)
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins parsed, the section declares {section.group(1)}")
    return pins


def commands(path):
    """the commands of a written SDC, with continued lines joined"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def read_constraints(path):
    """clock ports, port delays, case analysis and bounds from ports, as the timer wrote them"""
    found = {"clocks": {}, "delays": {}, "case": {}, "bounds": {}, "no_hold": set()}
    for number, line in commands(path):
        command = line.split()[0]
        ports = [name for group in PORTS.findall(line) for name in group.split()]
        words = line.split()
        if command in IGNORED:
            continue
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            for port in ports:
                found["clocks"][port] = (name, period)
        elif command in ("set_input_delay", "set_output_delay"):
            clocks = CLOCKS.findall(line)
            side = "max" if "-max" in words else "min" if "-min" in words else None
            if len(clocks) != 1 or side is None or not NUMBER.match(words[1]) or not ports:
                raise ValueError(f"{path}:{number}: unparsed delay: {line}")
            edge = "fall" if "-clock_fall" in words else "rise"
            for port in ports:
                found["delays"].setdefault(port, {}).setdefault((clocks[0], edge), {})[side] = float(words[1])
        elif command == "set_case_analysis":
            for port in ports:
                found["case"][port] = words[1]
        elif command == "set_max_delay":
            source = line.split("-from", 1)[1].split("-to", 1)[0] if "-from" in line else ""
            target = CLOCKS.findall(line.split("-to", 1)[1]) if "-to" in line else []
            if not NUMBER.match(words[-1]):
                raise ValueError(f"{path}:{number}: unparsed bound: {line}")
            for group in PORTS.findall(source):
                for port in group.split():
                    found["bounds"].setdefault(port, []).append((float(words[-1]), target))
        elif command == "set_false_path":
            if "-hold" in words and "-from" in line:
                source = line.split("-from", 1)[1].split("-to", 1)[0]
                for group in PORTS.findall(source):
                    found["no_hold"].update(group.split())
        else:
            raise ValueError(f"{path}:{number}: unparsed command: {line}")
    return found


def crossings(path):
    """reasons for ports that cross into the design without a clock, from the sign-off configuration"""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    reasons = {}
    for entry in config.get("crossing", []):
        if "modes" in entry and "func" not in entry["modes"]:
            continue
        for name in entry.get("from", []):
            reasons[name] = entry["reason"]
    return reasons


def place(port, die):
    """the centre and edge of a signal pin, from its one shape on the die's boundary"""
    layer, x1, y1, x2, y2 = port.shapes[0]
    port.position = ((x1 + x2) / 2, (y1 + y2) / 2)
    touching = [edge for edge, hit in (("west", x1 <= die[0]), ("south", y1 <= die[1]),
                                       ("east", x2 >= die[2]), ("north", y2 >= die[3])) if hit]
    if len(touching) != 1:
        raise ValueError(f"{port.name}: the pin touches {len(touching)} edges of the die")
    port.edge = touching[0]


def number(value):
    return f"{value:.3f}"


def describe(port, func, shift, reasons):
    """clock, budget and note of one port in func"""
    name = port.name
    base = BIT.sub(r"\1", name)
    note = []
    if name in func["case"]:
        held = f"held at {func['case'][name]} in func"
        if name in shift["case"]:
            held += f" and at {shift['case'][name]} in shift"
        note.append(held)
    if name in func["clocks"]:
        clock, period = func["clocks"][name]
        return clock, "none", [f"clock, {number(period)} ns"] + note
    if name in func["delays"]:
        entries = func["delays"][name]
        if len(entries) != 1:
            raise ValueError(f"{name}: delays on {len(entries)} clocks or edges")
        (clock, edge), sides = next(iter(entries.items()))
        if set(sides) != {"max", "min"}:
            raise ValueError(f"{name}: the delay lacks a max or a min")
        budget = f"{number(sides['max'])} / {number(sides['min'])}"
        if edge == "fall":
            note.append("from the falling edge")
        for bound, target in func["bounds"].get(name, []):
            note.append(f"at most {number(bound)} ns to {', '.join(target) or 'any endpoint'}")
        return clock, budget, note
    if name in func["bounds"]:
        reason = reasons.get(name) or reasons.get(base)
        if reason is None:
            raise ValueError(f"{name}: a bound from the port but no crossing in the sign-off configuration")
        bounds = "; ".join(f"at most {number(bound)} ns from the pin" for bound, _ in func["bounds"][name])
        hold = ", no hold check" if name in func["no_hold"] else ""
        return "none", "none", [f"asynchronous: {reason}", bounds + hold] + note
    if name in func["case"]:
        return "none", "none", ["static test control"] + note
    if name in shift["clocks"]:
        clock, period = shift["clocks"][name]
        return clock, "none", [f"clock in shift only, {number(period)} ns, unused in func"] + note
    raise ValueError(f"{name}: no clock, delay, bound or case analysis in func, and no clock in shift")


def rounded(shapes):
    return sorted((layer, *(round(value, 3) for value in box)) for layer, *box in shapes)


def level_rows(name, def_path, list_path, func_path, shift_path, config_path):
    ports, die = read_ports(list_path)
    pins = read_def(def_path)
    if set(pins) != set(ports):
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        parts = [f"pins missing from the DEF {missing}"] * bool(missing) + [f"pins not in the database {extra}"] * bool(extra)
        raise ValueError(f"{name}: {', '.join(parts)}")
    func = read_constraints(func_path)
    shift = read_constraints(shift_path)
    reasons = crossings(config_path)

    rows = []
    supplies = []
    for port in ports.values():
        direction, use, shapes = pins[port.name]
        if direction != port.direction:
            raise ValueError(f"{port.name}: {direction} in the DEF, {port.direction} in the database")
        if rounded(shapes) != rounded(port.shapes):
            raise ValueError(f"{port.name}: the DEF's shapes differ from the database's")
        if port.use in ("POWER", "GROUND"):
            supplies.append(port)
            continue
        if len(port.shapes) != 1:
            raise ValueError(f"{port.name}: {len(port.shapes)} shapes on a signal pin")
        place(port, die)
        clock, budget, note = describe(port, func, shift, reasons)
        rows.append({"ports": [port], "clock": clock, "budget": budget, "note": note,
                     "layers": [port.shapes[0][0]]})
    return group(rows), supplies, die, len(ports)


def along(port):
    """the coordinate along the pin's edge, growing west to east and south to north"""
    return port.position[0] if port.edge in ("north", "south") else port.position[1]


def group(rows):
    """a bus in one row where all its bits stand next to each other on one edge, in bit order and
    alike in the rest"""
    ordered = sorted(rows, key=lambda row: (EDGES.index(row["ports"][0].edge), along(row["ports"][0]), row["layers"][0]))
    merged = []
    for row in ordered:
        port = row["ports"][0]
        bit = BIT.match(port.name)
        if merged and bit:
            last = merged[-1]
            previous = BIT.match(last["ports"][-1].name)
            alike = all(last[key] == row[key] for key in ("clock", "budget", "note"))
            step = int(bit.group(2)) - int(previous.group(2)) if previous else 0
            steady = len(last["ports"]) == 1 or step == int(previous.group(2)) - int(BIT.match(last["ports"][-2].name).group(2))
            if previous and previous.group(1) == bit.group(1) and alike and last["ports"][-1].edge == port.edge \
                    and abs(step) == 1 and steady and along(port) > along(last["ports"][-1]):
                last["ports"].append(port)
                if row["layers"][0] not in last["layers"]:
                    last["layers"].append(row["layers"][0])
                continue
        merged.append(dict(row, ports=[port], layers=list(row["layers"])))

    # a bus split over several rows is listed bit by bit
    runs = {}
    for row in merged:
        bit = BIT.match(row["ports"][0].name)
        if bit:
            runs[bit.group(1)] = runs.get(bit.group(1), 0) + 1
    result = []
    for row in merged:
        bit = BIT.match(row["ports"][0].name)
        if bit and runs[bit.group(1)] > 1 and len(row["ports"]) > 1:
            result += [dict(row, ports=[port], layers=[port.shapes[0][0]]) for port in row["ports"]]
        else:
            result.append(row)
    return result


def position(port):
    return f"({port.position[0]:.2f}, {port.position[1]:.2f})"


def row_cells(row):
    ports = row["ports"]
    first, last = ports[0], ports[-1]
    if len(ports) == 1:
        name, where = first.name, position(first)
    else:
        bus = BIT.match(first.name).group(1)
        low, high = sorted(int(BIT.match(port.name).group(2)) for port in (first, last))
        name = f"{bus}[{high}:{low}]"
        where = f"{position(first)} to {position(last)}"
    return [name, str(len(ports)), first.direction, first.edge, ", ".join(sorted(row["layers"])), where,
            row["clock"], row["budget"], "; ".join(row["note"])]


def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return "\n".join(text)


def supply_lines(supplies):
    lines = []
    for port in supplies:
        layers = sorted({shape[0] for shape in port.shapes})
        lines.append([port.name, str(1), port.direction, "block", ", ".join(layers),
                      f"{len(port.shapes)} shapes over the block", "none", "none", "supply"])
    return lines


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def paragraph(text):
    return textwrap.fill(text, width=100)


def write(levels, run, out_path, outline="base"):
    header = ["pin", "pins", "direction", "edge", "layer", "position (um)", "clock", "budget (ns, max / min)", "note"]
    title = "Pin order" if outline == "base" else f"Pin order, {outline} outline"
    command = "make pin-order" if outline == "base" else f"make pin-order OUTLINE={outline}"
    text = [".. Written by scripts/pin_order.py from the final layouts and the func constraints of both levels.",
            f"   Do not edit: regenerate it with {command}.", "",
            "=" * len(title), title, "=" * len(title), ""]
    text.append(paragraph(
        "Every pin of ``carrier_rx`` and ``nolana_ulrx`` is listed below as it stands in the final layout of "
        f"each level ({run}). Positions are the centres of the pin shapes in microns from the lower left corner "
        "of the die. Rows are ordered by edge (north, east, south, west) and along each edge from west to east or "
        "from south to north. A bus shares one row where all its bits stand next to each other on one edge, in "
        "bit order and with the same timing. The row then gives the positions of its first and last bit, and "
        "the LEF view gives every bit's own."))
    text.append("")
    text.append(paragraph(
        "The budget is the port's input or output delay in ``func``, maximum and minimum, counted from the mean "
        "arrival of its clock at the level's registers. The hand-off constraints write that arrival out as a "
        "number for each corner. A pin without a budget is a clock, a supply, a static test control or an "
        "asynchronous input with a bound of its own, and its note says which."))
    for name, rows, supplies, die, count, def_path in levels:
        listed = sum(len(row["ports"]) for row in rows) + len(supplies)
        if listed != count:
            raise ValueError(f"{name}: {listed} pins in the table, {count} in the database")
        title = f"``{name}``"
        text += ["", title, "-" * len(title), ""]
        words = (f"The die is {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um. The layout has {count} pins, "
                 f"{count - len(supplies)} for signals and {len(supplies)} for supplies, and the table accounts for "
                 f"all {listed} in {len(rows) + len(supplies)} rows (layout {def_path.rsplit('/', 1)[-1]}, "
                 f"sha256 {digest(def_path)}).")
        if name == "carrier_rx":
            words += " The partition is drawn as its R0 copy (``u_carrier0``), with the spine edge to the south."
        text += [paragraph(words), ""]
        text.append(table(header, [row_cells(row) for row in rows] + supply_lines(supplies)))
    with open(out_path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def build(levels_args, run, out, outline="base"):
    levels = []
    for name, def_path, list_path, func_path, shift_path, config_path in levels_args:
        rows, supplies, die, count = level_rows(name, def_path, list_path, func_path, shift_path, config_path)
        levels.append((name, rows, supplies, die, count, def_path))
        print(f"{name}: {count} pins in the database, {sum(len(row['ports']) for row in rows) + len(supplies)} "
              f"in {len(rows) + len(supplies)} rows")
    write(levels, run, out, outline)


def edit(path, work, change):
    """a changed copy of one input in work"""
    copy = os.path.join(work, os.path.basename(path))
    with open(path) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(change(text))
    return copy


def self_test(levels_args, work):
    """the table must be refused on each broken copy of the first level's inputs"""
    os.makedirs(work, exist_ok=True)
    name, def_path, list_path, func_path, shift_path, config_path = levels_args[0]
    first_port = re.search(r"^port (\S+) .*\n(shape .*\n)*", open(list_path).read(), re.M)
    cases = [
        ("port missing from the database", 1, lambda text: re.sub(r"^ports (\d+)", lambda m: f"ports {int(m.group(1)) - 1}",
                                                                  text.replace(first_port.group(0), "", 1), flags=re.M),
         "pins not in the database"),
        ("port count", 1, lambda text: re.sub(r"^ports (\d+)", lambda m: f"ports {int(m.group(1)) + 1}", text, flags=re.M),
         "the database counts"),
        ("pin missing from the DEF", 0, lambda text: re.sub(r"^PINS (\d+) ;", lambda m: f"PINS {int(m.group(1)) + 1} ;",
                                                            text, flags=re.M), "the section declares"),
        ("unparsed constraint", 2, lambda text: text + "set_input_transition 0.1 [get_ports {core_rst_n}]\n",
         "unparsed command"),
        ("port without a constraint", 2, lambda text: "\n".join(line for line in text.splitlines()
                                                                if "{core_rst_n}" not in line and "{scan_en}" not in line),
         "no clock, delay, bound or case analysis"),
    ]
    failures = 0
    for label, which, change, expected in cases:
        inputs = [def_path, list_path, func_path]
        inputs[which] = edit(inputs[which], work, change)
        broken = [(name, *inputs, shift_path, config_path)] + levels_args[1:]
        try:
            build(broken, "self-test", os.path.join(work, "pin_order.rst"))
            print(f"FAIL: self-test: {label} passed")
            failures += 1
        except ValueError as error:
            if expected in str(error):
                print(f"self-test: {label} fails as it should: {error}")
            else:
                print(f"FAIL: self-test: {label} failed for another reason: {error}")
                failures += 1
    shutil.rmtree(work)
    return failures


def main():
    parser = argparse.ArgumentParser(description="pin order table of both levels")
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "DEF", "PINS", "FUNC_SDC", "SHIFT_SDC", "CONFIG"))
    parser.add_argument("--run", required=True, help="the run whose layouts are read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--self-test", metavar="WORK", help="run on broken copies of the inputs in WORK")
    parser.add_argument("--outline", default="base", help="the outline that the layouts were built with")
    args = parser.parse_args()
    try:
        if args.self_test:
            failures = self_test(args.level, args.self_test)
            print(f"self-test: {'FAIL' if failures else 'pass'}")
            return 1 if failures else 0
        build(args.level, args.run, args.out, args.outline)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
