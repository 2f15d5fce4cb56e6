import argparse
import os
import re
import shutil
import sys

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """the library as nested groups, with simple and complex attributes"""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                position = end + 1 + (tokens[end + 1] == ";" if end + 1 < len(tokens) else 0)
        else:
            raise ValueError(f"{path}: unparsed Liberty near '{' '.join(tokens[position:position + 5])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def liberty_pins(path, level):
    """{pin: (direction, clock-to-output values)} of the level's cell"""
    libraries = parse_liberty(path).find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    cells = libraries[0].find("cell")
    if [cell.args for cell in cells] != [[level]]:
        raise ValueError(f"{path}: cells {[cell.args for cell in cells]}, not one cell {level}")
    pins = {}
    groups = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in groups:
        values = []
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != "rising_edge":
                continue
            for table in timing.find("cell_rise") + timing.find("cell_fall"):
                for row in table.attributes.get("values", []):
                    values += [float(value) for item in row for value in item.split(",")]
        pins[pin.args[0]] = (pin.attributes.get("direction"), values)
    supplies = sorted(pin.args[0] for pin in cells[0].find("pg_pin"))
    return pins, supplies


def netlist_ports(path, level):
    """{port: direction} of the level's module, buses by bit"""
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(level)} \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {level}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  module.group(2), re.M):
        for name in names.replace(",", " ").split():
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: no ports in module {level}")
    return ports


def lef_pins(path, level):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no macro {level}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    pins = dict(re.findall(r"^  PIN (\S+)\n\s*DIRECTION (\w+) ;", macro.group(1), re.M))
    return {name: direction.lower() for name, direction in pins.items()}, (float(size.group(1)), float(size.group(2)))


def check_gds(path, level, size):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ValueError(f"{path}: top cells {tops}, not {level}")
    box = layout.top_cell().dbbox()
    if (round(box.width(), 3), round(box.height(), 3)) != size:
        raise ValueError(f"{path}: {box.width()} by {box.height()} um, the LEF gives {size[0]} by {size[1]}")
    if level == "nolana_ulrx":
        partition = layout.cell("carrier_rx")
        if partition is None or partition.is_empty() or partition.child_instances() == 0:
            raise ValueError(f"{path}: the partition's layout is not merged in")
    return f"{box.width():.2f} x {box.height():.2f} um"


def check_sdc(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bsource\b|at_mean_arrival|mean_clock_arrival|(^|[\s\"{])/\w+/|\$::env", code):
                raise ValueError(f"{path}:{number}: does not stand alone: {line.strip()}")


def read_log(path, strict=True):
    """the warnings of check_setup and the worst slacks of one fresh session that read one SDC with the
    netlist, Liberty and parasitics; the session of the committed constraints, which serves only for
    comparison, may warn where the timer relates a reference register's clock to another"""
    if not os.path.isfile(path):
        raise ValueError(f"no log {path}")
    with open(path) as handle:
        text = handle.read()
    if "constraints read" not in text or "checked " not in text:
        raise ValueError(f"{path}: the session did not finish")
    warnings = []
    for line in text.split("constraints read", 1)[1].splitlines():
        if line.startswith("Warning: ") or (line.startswith("  ") and warnings):
            warnings.append(line)
        elif line.startswith("worst slack"):
            break
    for line in text.splitlines():
        if re.match(r"\[ERROR|Error|unannotated " + (r"|\[WARNING" if strict else ""), line):
            raise ValueError(f"{path}: {line}")
    slacks = dict(re.findall(r"^worst slack (max|min) (\S+)", text, re.M))
    slacks.update({f"{kind} {side}": value for kind, side, value in
                   re.findall(r"^port slack (from|to) (max|min) (\S+)", text, re.M) if value != "none"})
    if not {"max", "min", "from max", "to max"} <= set(slacks):
        raise ValueError(f"{path}: no worst slack, or none of the port paths")
    return warnings, {key: float(value) for key, value in slacks.items()}


# the committed constraints count each port budget from the clock arrival at the register nearest the
# mean, the hand-off ones from the mean itself
SLACK_AGREEMENT_NS = 0.05


def check_level(folder, logs, level):
    lines = []
    for name in views(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ValueError(f"missing view {path}")

    ports = netlist_ports(os.path.join(folder, f"{level}.v"), level)
    lef, size = lef_pins(os.path.join(folder, f"{level}.lef"), level)
    signals = {name: direction for name, direction in lef.items() if name not in ("VDD", "VSS")}
    if signals != ports:
        raise ValueError(f"{level}: the LEF's pins differ from the netlist's: "
                         f"{sorted(set(signals.items()) ^ set(ports.items()))[:6]}")
    lines.append(f"{level}: {len(ports)} signal ports in the netlist and the LEF, die {size[0]} x {size[1]} um")
    lines.append(f"{level}: GDS {check_gds(os.path.join(folder, f'{level}.gds'), level, size)}")

    timing = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        pins, supplies = liberty_pins(path, level)
        directions = {name: direction for name, (direction, _) in pins.items()}
        if directions != ports:
            raise ValueError(f"{path}: pins differ from the netlist's: "
                             f"{sorted(set(directions.items()) ^ set(ports.items()))[:6]}")
        if supplies != ["VDD", "VSS"]:
            raise ValueError(f"{path}: supply pins {supplies}")
        timing[corner] = {name: values for name, (_, values) in pins.items() if values}
        lines.append(f"{level}: {corner} Liberty has the netlist's {len(pins)} pins, "
                     f"{len(timing[corner])} outputs with clock-to-output arcs")

    # clock-to-output falls from the slow corner through the typical to the fast, output by output
    if set(timing["slow"]) != set(timing["fast"]) or set(timing["slow"]) != set(timing["typ"]) or not timing["slow"]:
        raise ValueError(f"{level}: the corners' Liberty views time different outputs")
    for name in timing["slow"]:
        slow, typ, fast = (timing[corner][name] for corner in CORNERS)
        if not (min(fast) < min(typ) < min(slow) and max(fast) < max(typ) < max(slow)):
            raise ValueError(f"{level}: clock-to-output of {name} does not fall from slow to fast "
                             f"(slow {min(slow)}..{max(slow)}, typical {min(typ)}..{max(typ)}, fast {min(fast)}..{max(fast)})")
    spans = {corner: (min(min(values) for values in timing[corner].values()),
                      max(max(values) for values in timing[corner].values())) for corner in CORNERS}
    lines.append(f"{level}: clock-to-output " + ", ".join(f"{corner} {low:.3f} to {high:.3f} ns"
                                                          for corner, (low, high) in spans.items()))

    for mode in MODES:
        for corner in CORNERS:
            sdc = os.path.join(folder, f"{level}_{mode}_{corner}.sdc")
            check_sdc(sdc)
            warnings, slacks = read_log(os.path.join(logs, f"{level}_check_{mode}_{corner}.log"))
            committed, reference = read_log(os.path.join(logs, f"{level}_reference_{mode}_{corner}.log"), strict=False)
            if warnings != committed:
                raise ValueError(f"{sdc}: check_setup differs from the committed constraints': "
                                 f"{[line for line in warnings if line not in committed][:3]} "
                                 f"{[line for line in committed if line not in warnings][:3]}")
            if set(slacks) != set(reference):
                raise ValueError(f"{sdc}: slacks of {sorted(slacks)}, the committed constraints give {sorted(reference)}")
            gaps = {key: slacks[key] - reference[key] for key in slacks}
            if max(abs(gap) for gap in gaps.values()) > SLACK_AGREEMENT_NS:
                raise ValueError(f"{sdc}: slacks {slacks}, the committed constraints give {reference}")
            summary = "; ".join(line.strip() for line in warnings if line.startswith("Warning")) or "none"
            figures = ", ".join(f"{key} {slacks[key]:.3f} ({gaps[key]:+.3f})" for key in sorted(slacks))
            lines.append(f"{level}: {mode} {corner} constraints read cleanly; worst slack in ns against the "
                         f"committed constraints' {figures}; check_setup as for the committed constraints: {summary}")
    return lines


def check(root, levels):
    lines = []
    for level in levels:
        lines += check_level(os.path.join(root, level), os.path.join(root, "logs"), level)
    return lines


def self_test(root, levels, work):
    """the check must pass on the views and fail on each of a few broken copies"""
    level = levels[0]
    cases = [
        ("missing view", lambda folder: os.remove(os.path.join(folder, level, f"{level}_typ.lib")), "missing view"),
        ("sourced file", lambda folder: rewrite(os.path.join(folder, level, f"{level}_func_slow.sdc"),
                                                lambda text: "source arrivals.tcl\n" + text), "does not stand alone"),
        ("slow view as fast", lambda folder: replace(os.path.join(folder, level, f"{level}_fast.lib"),
                                                     os.path.join(root, level, f"{level}_slow.lib"),
                                                     f"{level}_slow", f"{level}_fast"), "does not fall from slow to fast"),
        ("pin missing", lambda folder: rewrite(os.path.join(folder, level, f"{level}_slow.lib"),
                                               lambda text: text.replace('pin("core_rst_n")', 'pin("core_rst")', 1)),
         "pins differ"),
        ("unmatched object", lambda folder: rewrite(os.path.join(folder, "logs", f"{level}_check_shift_fast.log"),
                                                    lambda text: "[WARNING STA-0366] port 'scan_enable' not found.\n" + text),
         "not found"),
    ]
    failures = 0
    baseline = os.path.join(work, "baseline")
    copy(root, levels, baseline)
    try:
        check(baseline, levels)
        print("self-test: the views pass")
    except ValueError as error:
        print(f"FAIL: self-test: the views themselves fail: {error}")
        failures += 1
    for name, mutate, expected in cases:
        folder = os.path.join(work, name.replace(" ", "_"))
        copy(root, levels, folder)
        mutate(folder)
        try:
            check(folder, levels)
            print(f"FAIL: self-test: {name} passed")
            failures += 1
        except ValueError as error:
            if expected in str(error):
                print(f"self-test: {name} fails as it should: {error}")
            else:
                print(f"FAIL: self-test: {name} failed for another reason: {error}")
                failures += 1
        shutil.rmtree(folder)
    shutil.rmtree(work)
    return failures


def copy(root, levels, folder):
    """a copy of the views by hard links; a case replaces a file, never writes into it"""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    for part in levels + ["logs"]:
        shutil.copytree(os.path.join(root, part), os.path.join(folder, part), copy_function=os.link)


def rewrite(path, change):
    with open(path) as handle:
        text = handle.read()
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(change(text))


def replace(path, source, old, new):
    with open(source) as handle:
        text = handle.read()
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description="checks of the hand-off views")
    parser.add_argument("root", help="the hand-off folder")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--self-test", metavar="WORK", help="run the check on broken copies in WORK")
    args = parser.parse_args()
    if args.self_test:
        failures = self_test(args.root, args.levels, args.self_test)
        print(f"self-test: {'FAIL' if failures else 'pass'}")
        return 1 if failures else 0
    try:
        lines = check(args.root, args.levels)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
