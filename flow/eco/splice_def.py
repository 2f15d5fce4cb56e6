import argparse
import os
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
MASKS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
         "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


class Def:
    """a DEF as write_def gives it: the text outside the sections in order, and each section's entries
    by name as their lines"""

    def __init__(self, path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ValueError(f"no DEF at {path}")
        self.path = path
        self.rest = []
        self.sections = {name: {} for name in SECTIONS}
        section = None
        entry = None
        with open(path) as handle:
            for line in handle:
                text = line.rstrip("\n")
                if text.startswith("#"):
                    continue
                words = text.split()
                if section is None:
                    self.rest.append(text)
                    if words[:1] and words[0] in SECTIONS:
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    self.rest.append(text)
                    section = None
                    entry = None
                    continue
                if words[:1] == ["-"]:
                    entry = words[1]
                    if entry in self.sections[section]:
                        raise ValueError(f"{path}: {section} has {entry} twice")
                    self.sections[section][entry] = []
                elif entry is None:
                    raise ValueError(f"{path}: a line outside every entry of {section}: {text}")
                self.sections[section][entry].append(text)
        if section is not None:
            raise ValueError(f"{path}: {section} has no END")
        for name in ("COMPONENTS", "NETS"):
            if not self.sections[name]:
                raise ValueError(f"{path} has no {name}")

    def vias(self):
        """layers of the design's own vias (VIAS section)"""
        found = {}
        inside = False
        for text in self.rest:
            words = text.split()
            if words[:1] == ["VIAS"]:
                inside = True
            elif words[:2] == ["END", "VIAS"]:
                inside = False
            elif inside and words[:1] == ["-"]:
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    found[words[1]] = words[at + 1:at + 4]
                else:
                    found[words[1]] = [words[at + 2] for at in range(len(words)) if words[at] in ("RECT", "POLYGON")]
        return found

    def net(self, name):
        return Net(name, self.sections["NETS"][name])


class Net:
    def __init__(self, name, lines):
        self.name = name
        tokens = " ".join(lines).split()[2:]
        self.pins = set()
        at = 0
        while at < len(tokens) and tokens[at] == "(":
            if tokens[at + 3] != ")":
                raise ValueError(f"net {name}: connection {' '.join(tokens[at:at + 4])}")
            self.pins.add((tokens[at + 1], tokens[at + 2]))
            at += 4
        self.attributes = []
        self.wiring = []
        while at < len(tokens):
            if tokens[at] == "+" and tokens[at + 1:at + 2] and tokens[at + 1] in ROUTING:
                self.wiring = tokens[at + 1:]
                break
            self.attributes.append(tokens[at])
            at += 1
        ending = self.wiring if self.wiring else self.attributes
        if not ending or ending[-1] != ";":
            raise ValueError(f"net {name} does not end with ;")
        ending.pop()

    def paths(self):
        """the wiring as paths (kind, layer, items); an item is ('point', x, y, ext), ('via', name),
        ('rect', dx1, dy1, dx2, dy2) or a modifier ('taper', words) that the splice does not take"""
        found = []
        tokens = self.wiring
        kind = tokens[0] if tokens else None
        at = 0
        x = y = None
        while at < len(tokens):
            word = tokens[at]
            if word in ROUTING or word == "NEW":
                found.append((kind, tokens[at + 1], []))
                at += 2
                x = y = None
                continue
            if not found:
                raise ValueError(f"net {self.name}: wiring starts with {word}")
            items = found[-1][2]
            if word == "(":
                end = tokens.index(")", at)
                values = tokens[at + 1:end]
                if len(values) not in (2, 3):
                    raise ValueError(f"net {self.name}: point ( {' '.join(values)} )")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if x is None or y is None:
                    raise ValueError(f"net {self.name}: a path starts with *")
                items.append(("point", x, y, int(values[2]) if len(values) == 3 else None))
                at = end + 1
            elif word == "RECT":
                if tokens[at + 1] != "(" or tokens[at + 6] != ")":
                    raise ValueError(f"net {self.name}: RECT {' '.join(tokens[at + 1:at + 7])}")
                items.append(("rect", *[int(value) for value in tokens[at + 2:at + 6]]))
                at += 7
            elif word in ("TAPER", "VIRTUAL"):
                items.append(("taper", [word]))
                at += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                items.append(("taper", tokens[at:at + 2]))
                at += 2
            elif re.fullmatch(r"[A-Za-z_][\w\[\]$]*", word):
                items.append(("via", word))
                at += 1
            else:
                raise ValueError(f"net {self.name}: wiring item {word}")
        return found

    def layers(self, vias):
        """layers that the wiring draws on: a path's own layer unless it is one point under vias, and
        every layer of each via"""
        used = set()
        for _, layer, items in self.paths():
            kinds = [item[0] for item in items]
            if kinds.count("point") != 1 or "rect" in kinds or "via" not in kinds:
                used.add(layer)
            for item in items:
                if item[0] == "via":
                    if item[1] not in vias:
                        raise ValueError(f"net {self.name}: via {item[1]} is in no LEF or VIAS section")
                    used.update(vias[item[1]])
        return used


def lef_vias(paths):
    """layers of each fixed via of the LEFs"""
    found = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                keyword = words[0].upper() if words else ""
                if keyword == "VIA" and len(words) >= 2:
                    name = words[1]
                    found[name] = []
                elif name and words[:2] == ["END", name]:
                    name = None
                elif name and keyword == "LAYER":
                    found[name].append(words[1].rstrip(";"))
    if not found:
        raise ValueError(f"no VIA in {' '.join(paths)}")
    return found


def layer_list(layers):
    order = {name: index for index, name in enumerate(MASKS)}
    return " ".join(sorted(layers, key=lambda name: (order.get(name, len(order)), name))) or "none"


def braced(text):
    if re.search(r"[{}\s]", text):
        raise ValueError(f"name {text} can't be braced in Tcl")
    return "{" + text + "}"


def moved_nets(start, routed):
    """the nets that have wiring in the routed DEF, each with new pins against the start"""
    moved = []
    for name in routed.sections["NETS"]:
        net = routed.net(name)
        if name not in start.sections["NETS"]:
            raise ValueError(f"net {name} of {routed.path} is not in {start.path}")
        old = start.net(name)
        if net.wiring and old.pins == net.pins:
            raise ValueError(f"net {name} is routed in {routed.path} but has its old pins")
        if not net.wiring and old.pins != net.pins:
            raise ValueError(f"net {name} has new pins but no wiring in {routed.path}")
        if net.wiring:
            moved.append((old, net))
    if not moved:
        raise ValueError(f"{routed.path} has no routed net")
    return moved


def wires(args):
    start = Def(args.start)
    routed = Def(args.routed)
    moved = moved_nets(start, routed)

    # Tcl for the moved nets: pins, then the wiring as the DEF reader would encode it
    lines = ["set block [ord::get_db_block]", "set tech [ord::get_db_tech]", "set encoder [odb::dbWireEncoder]",
             "set eco_nets {}"]
    for old, net in moved:
        lines += ["", f"set net [$block findNet {braced(net.name)}]", "lappend eco_nets $net",
                  "set net_kept [$net isDoNotTouch]", "$net setDoNotTouch 0"]
        # a cell that the net leaves is kept from later removal as the unused tie cells are
        for (inst, pin), edit, kept in sorted([(pin, "disconnect", "1") for pin in old.pins - net.pins]
                                              + [(pin, "connect $net", "$kept") for pin in net.pins - old.pins]):
            lines += [f"set inst [$block findInst {braced(inst)}]", "set kept [$inst isDoNotTouch]",
                      "$inst setDoNotTouch 0", f"[$inst findITerm {pin}] {edit}", f"$inst setDoNotTouch {kept}"]
        lines += ['if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }',
                  "$encoder begin [odb::dbWire_create $net]"]
        for kind, layer, items in net.paths():
            lines.append(f"$encoder newPath [$tech findLayer {layer}] {kind}")
            for item in items:
                if item[0] == "point":
                    lines.append(f"$encoder addPoint {item[1]} {item[2]}" + ("" if item[3] is None else f" {item[3]}"))
                elif item[0] == "rect":
                    lines.append(f"$encoder addRect {item[1]} {item[2]} {item[3]} {item[4]}")
                elif item[0] == "via":
                    lines.append(f'if {{[$tech findVia {item[1]}] ne "NULL"}} {{ $encoder addTechVia [$tech findVia '
                                 f'{item[1]}] }} else {{ $encoder addVia [$block findVia {item[1]}] }}')
                else:
                    raise ValueError(f"net {net.name}: {' '.join(item[1])} is not taken by the splice")
        lines += ["$encoder end", "$net setDoNotTouch $net_kept"]
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the start DEF with the moved nets' entries of the routed one
    replaced = {net.name: routed.sections["NETS"][net.name] for _, net in moved}
    with open(args.start) as source, open(args.spliced, "w") as target:
        section = None
        skipping = False
        for line in source:
            words = line.split()
            if words[:1] and words[0] in SECTIONS and section is None:
                section = words[0]
            elif section and words[:2] == ["END", section]:
                section = None
                skipping = False
            elif section == "NETS" and words[:1] == ["-"]:
                skipping = words[1] in replaced
                if skipping:
                    target.write("".join(text + "\n" for text in replaced[words[1]]))
            if not skipping:
                target.write(line)
    print(f"splice: nets moved {len(moved)}: {' '.join(net.name for _, net in moved)}")
    print(f"splice: edits in {args.tcl}, spliced DEF in {args.spliced}")
    return 0


def names(items, count=5):
    if not items:
        return "none"
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def compare(start, result, vias, routed):
    """the result against the start; returns the failures"""
    failures = []
    print(f"compare: {result.path} against {start.path}")
    if start.rest != result.rest:
        lines = sorted(set(start.rest) ^ set(result.rest))
        failures.append(f"the text outside the sections differs in {len(lines)} lines ({names(lines, 2)})")

    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        old = start.sections[section]
        new = result.sections[section]
        differ = sorted(name for name in old.keys() | new.keys() if old.get(name) != new.get(name))
        print(f"compare: {section.lower()} {len(new)}, differing from the start {len(differ)}")
        if differ:
            failures.append(f"{section.lower()} differ: {names(differ)}")

    old_nets = start.sections["NETS"]
    new_nets = result.sections["NETS"]
    if old_nets.keys() != new_nets.keys():
        failures.append(f"nets in one DEF only: {names(sorted(old_nets.keys() ^ new_nets.keys()))}")
    moved = []
    rerouted = []
    other = []
    layers = set()
    cells = set()
    for name in sorted(old_nets.keys() & new_nets.keys()):
        if old_nets[name] == new_nets[name]:
            continue
        old = start.net(name)
        new = result.net(name)
        if old.attributes != new.attributes:
            other.append(f"{name} (attributes)")
        if old.pins == new.pins:
            if old.wiring != new.wiring:
                rerouted.append(name)
            continue
        moved.append(name)
        cells.update(inst for inst, _ in old.pins ^ new.pins)
        old_layers = old.layers(vias)
        new_layers = new.layers(vias)
        layers |= old_layers | new_layers
        print(f"compare: net {name}")
        print(f"compare:   pins left  {' '.join(f'{inst}/{pin}' for inst, pin in sorted(old.pins - new.pins))}")
        print(f"compare:   pins taken {' '.join(f'{inst}/{pin}' for inst, pin in sorted(new.pins - old.pins))}")
        print(f"compare:   old wire on {layer_list(old_layers)}")
        print(f"compare:   new wire on {layer_list(new_layers)}")
        reference = routed.net(name) if name in routed.sections["NETS"] else None
        if reference is None or reference.pins != new.pins or reference.wiring != new.wiring:
            other.append(f"{name} (not as routed in {routed.path})")
    expected = sorted(net.name for _, net in moved_nets(start, routed))
    if expected != moved:
        other.append(f"nets with new pins {names(moved)}, routed {names(expected)}")
    print(f"compare: nets {len(new_nets)}, with new pins and wiring {len(moved)}, "
          f"with other wiring alone {len(rerouted)}")
    if rerouted:
        failures.append(f"nets rerouted without new pins: {names(rerouted)}")
    if other:
        failures.append(f"nets changed otherwise: {names(other)}")
    if not moved:
        failures.append("no net has new pins")
    print(f"compare: cells whose connections changed {len(cells)}: {' '.join(sorted(cells))}")
    print(f"compare: layers of the old and new wires {layer_list(layers)}")
    print(f"compare: layers that they do not use {layer_list(set(MASKS) - layers)}")
    if not failures:
        print("compare: every other net's pins and wiring, every component's placement, the pins, the special "
              "nets and the rest of the text equal the start")
    return failures


def check(args):
    start = Def(args.start)
    result = Def(args.result)
    vias = {**lef_vias(args.lef), **start.vias(), **result.vias()}
    routed = Def(args.routed)
    failures = compare(start, result, vias, routed)
    if args.spliced:
        same = Def(args.spliced)
        equal = same.rest == result.rest and same.sections == result.sections
        print(f"compare: {result.path} {'equals' if equal else 'differs from'} the spliced DEF {args.spliced}")
        if not equal:
            failures.append(f"the result is not the spliced DEF {args.spliced}")
    for reason in failures:
        print(f"compare: FAIL: {reason}")
    print(f"compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def self_test(args):
    os.makedirs(args.self_test, exist_ok=True)
    start = Def(args.start)
    routed = Def(args.routed)
    vias = {**lef_vias(args.lef), **start.vias()}
    moved = re.escape(moved_nets(start, routed)[0][1].name)
    with open(args.result) as handle:
        text = handle.read()
    wired = [name for name in start.sections["NETS"] if start.net(name).wiring and "CLOCK" not in start.net(name).attributes]
    held = re.escape(wired[len(wired) // 2])

    def edit(pattern, replace):
        changed, count = re.subn(pattern, replace, text, count=1, flags=re.M | re.S)
        if count != 1:
            raise ValueError(f"self-test: nothing matches {pattern}")
        return changed

    # broken copies of the result
    cases = [
        ("a cell moved by one unit", edit(r"^(\s*- \S+ \S+ [^;\n]*?PLACED \( )(\d+)",
                                          lambda match: f"{match.group(1)}{int(match.group(2)) + 1}")),
        ("a fill cell removed", edit(r"^\s*- \S+ sg13g2_fill_\d [^\n]*\n", "")),
        ("a held net's wire moved by one unit", edit(rf"^(\s*- {held} [^\n]*\n\s*\+ ROUTED \S+ \( )(\d+)",
                                                     lambda match: f"{match.group(1)}{int(match.group(2)) + 1}")),
        ("a via taken off a held net", edit(rf"^(\s*- {held} (?:(?!\n\s*- ).)*?)\n\s*NEW \S+ \( [^)]*\) Via\w+",
                                            lambda match: match.group(1))),
        ("a supply wire moved", edit(r"^(\s*(?:\+ ROUTED|NEW) Metal1 \d+ \+ SHAPE FOLLOWPIN \( )(\d+)",
                                     lambda match: f"{match.group(1)}{int(match.group(2)) + 480}")),
        ("a held net given one more pin", edit(rf"^(\s*- {held} )", lambda match: f"{match.group(1)}( spare X ) ")),
        ("a moved net's new wire moved by one unit", edit(rf"^(\s*- {moved} [^\n]*\n\s*\+ ROUTED \S+ \( )(\d+)",
                                                          lambda match: f"{match.group(1)}{int(match.group(2)) + 1}")),
    ]
    missed = []
    for index, (title, changed) in enumerate(cases):
        path = os.path.join(args.self_test, f"case_{index}.def")
        with open(path, "w") as handle:
            handle.write(changed)
        print(f"self-test case: {title}")
        failures = compare(start, Def(path), vias, routed)
        for reason in failures:
            print(f"compare: FAIL: {reason}")
        if not failures:
            missed.append(f"{title} passed")
    print("self-test case: the result as it is")
    failures = compare(start, Def(args.result), vias, routed)
    if failures:
        missed.append(f"the result failed: {'; '.join(failures)}")
    for reason in missed:
        print(f"FAIL: self-test: {reason}")
    print(f"compare self-test: {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice = commands.add_parser("wires", help="Tcl and a spliced DEF from the routed nets of a scratch DEF")
    splice.add_argument("start")
    splice.add_argument("routed")
    splice.add_argument("--tcl", required=True)
    splice.add_argument("--spliced", required=True)
    against = commands.add_parser("compare", help="every difference of a result DEF from its start")
    against.add_argument("start")
    against.add_argument("result")
    against.add_argument("--lef", nargs="+", required=True)
    against.add_argument("--routed", required=True)
    against.add_argument("--spliced")
    against.add_argument("--self-test", metavar="WORK")
    args = parser.parse_args()
    try:
        if args.command == "wires":
            return wires(args)
        if args.self_test:
            return self_test(args)
        return check(args)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
