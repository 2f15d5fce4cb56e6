#!/usr/bin/env python3
"""Cones of a functional ECO: the endpoints whose logic the patched RTL changes, the gates that the
routed database lacks for them, and the gates that rewiring leaves without a reader."""
import argparse
import collections
import fnmatch
import random
import re
from pathlib import Path

import netlist

SYMMETRIC = re.compile(r"^sg13g2_(n?and|n?or|xn?or)\d$")
AND_OR = re.compile(r"^sg13g2_[ao]\d+(oi|ai|o|a)?$")
VECTORS = 4096
FANOUT = 8
MASK = (1 << VECTORS) - 1


def read_liberty(path):
    """output pin and function of each cell"""
    text = Path(path).read_text()
    cells = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?([\w$]+)"?\s*\)', block).group(1)
        outputs = {}
        inputs = []
        for pin in re.split(r"\n\s*pin\s*\(", block)[1:]:
            pin_name = re.match(r'\s*"?(\w+)"?\s*\)', pin).group(1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin)
            if direction and direction.group(1) == "output":
                outputs[pin_name] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                inputs.append(pin_name)
        cells[name] = (outputs, list(dict.fromkeys(inputs)))
    return cells


def compile_function(text):
    python = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match.group(0)!r}]", text)
    python = python.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda values: ({python})")


class Library:
    def __init__(self, path):
        self.cells = read_liberty(path)
        self.functions = {}

    def kind(self, master):
        if master not in self.cells:
            return "leaf"
        outputs, inputs = self.cells[master]
        if not outputs:
            return "diode" if inputs else "physical"
        if len(outputs) > 1 or any(f is None or "IQ" in f for f in outputs.values()):
            return "leaf"
        function = next(iter(outputs.values())).replace(" ", "")
        if function in ("0", "1"):
            return "tie"
        if len(inputs) == 1 and function in ("A", "(A)"):
            return "buffer"
        if len(inputs) == 1 and function in ("!A", "!(A)"):
            return "inverter"
        return "gate"

    def output(self, master):
        outputs, _ = self.cells[master]
        return next(iter(outputs))

    def evaluate(self, master, values):
        if master not in self.functions:
            outputs, _ = self.cells[master]
            self.functions[master] = compile_function(next(iter(outputs.values())))
        return self.functions[master](values) & MASK


class Shapes:
    """structural identities shared by several netlists: equal numbers mean equal logic"""

    def __init__(self):
        self.table = {}
        self.nodes = []

    def intern(self, node):
        if node not in self.table:
            self.table[node] = len(self.nodes)
            self.nodes.append(node)
        return self.table[node]


def compose(shapes, library, master, idents):
    """identity of a cell's output from those of its inputs"""
    kind = library.kind(master)
    if kind == "buffer":
        return next(iter(idents.values()))
    if kind == "inverter":
        inner = next(iter(idents.values()))
        if shapes.nodes[inner][0] == "not":
            return shapes.nodes[inner][1]
        return shapes.intern(("not", inner))
    return shapes.intern((family(master), canonical(master, idents)))


def family(master):
    return re.sub(r"_\d+$", "", master)


def canonical(master, pins):
    """inputs in an order that is the same for every permutation of like pins"""
    name = family(master)
    if SYMMETRIC.match(name):
        return tuple(zip(sorted(pins), sorted(pins.values())))
    if AND_OR.match(name):
        groups = collections.defaultdict(list)
        for pin, ident in pins.items():
            groups[pin[0]].append(ident)
        letters = sorted(groups)
        by_size = collections.defaultdict(list)
        for letter in letters:
            by_size[len(groups[letter])].append(letter)
        placed = {}
        for same in by_size.values():
            for letter, members in zip(same, sorted(tuple(sorted(groups[letter])) for letter in same)):
                placed[letter] = members
        return tuple((f"{letter}{index + 1}", ident) for letter in letters for index, ident in enumerate(placed[letter]))
    return tuple(sorted(pins.items()))


class Design:
    def __init__(self, path, library, shapes, free=()):
        modules = netlist.read([path])
        if len(modules) != 1:
            raise SystemExit(f"{path}: {len(modules)} modules, expected one flat netlist")
        self.path = path
        self.module = next(iter(modules.values()))
        self.library = library
        self.shapes = shapes
        self.free = free
        self.idents = {}

    def is_free(self, inst):
        return any(fnmatch.fnmatchcase(inst, pattern) for pattern in self.free)

    def master(self, inst):
        return self.module.instances[inst][0]

    def kind(self, inst):
        return self.library.kind(self.master(inst))

    def inputs(self, inst):
        _, pins = self.module.instances[inst]
        return {pin: net for pin, net in pins.items()
                if isinstance(net, str) and pin.split("[")[0] not in netlist.CELL_OUTPUTS}

    def net_of(self, inst, pin):
        return self.module.instances[inst][1].get(pin)

    def ident(self, net):
        """identity of the logic that drives a net, through buffers and inverter pairs"""
        if net in self.idents:
            return self.idents[net]
        stack = [(net, False)]
        path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.idents:
                continue
            node, pending = self.node(current)
            if not pending:
                self.idents[current] = node
                path.discard(current)
                continue
            if expanded or any(n in path for n in pending):
                raise SystemExit(f"{self.path}: combinational loop through {current}")
            path.add(current)
            stack.append((current, True))
            stack.extend((n, False) for n in pending)
        return self.idents[net]

    def node(self, net):
        """the identity of a net once those of its driver's inputs are known, or the nets still needed"""
        shapes = self.shapes
        literal = re.fullmatch(r"\d+'[bB]([01])", net)
        if literal:
            return shapes.intern(("const", int(literal.group(1)))), []
        if net not in self.module.drivers:
            if self.module.ports.get(net) == "input":
                return shapes.intern(("port", net)), []
            return shapes.intern(("floating", net)), []
        inst, pin = self.module.drivers[net]
        if self.is_free(inst):
            return shapes.intern(("free", inst, pin)), []
        kind = self.kind(inst)
        if kind == "leaf":
            return shapes.intern(("leaf", inst, pin)), []
        master = self.master(inst)
        if kind == "tie":
            return shapes.intern(("const", 1 if "HI" in pin else 0)), []
        inputs = self.inputs(inst)
        pending = [n for n in inputs.values() if n not in self.idents]
        if pending:
            return None, pending
        return compose(shapes, self.library, master, {pin: self.idents[n] for pin, n in inputs.items()}), []

    def substitute(self, root, target, replacement):
        """identity of a net once the net target has the identity replacement"""
        known = {target: replacement}
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in known:
                continue
            inst, _ = self.module.drivers.get(net, (None, None))
            if inst is None or self.kind(inst) in ("leaf", "tie") or self.is_free(inst):
                known[net] = self.ident(net)
                continue
            inputs = self.inputs(inst)
            if not expanded:
                stack.append((net, True))
                stack.extend((n, False) for n in inputs.values() if n not in known)
                continue
            known[net] = compose(self.shapes, self.library, self.master(inst), {p: known[n] for p, n in inputs.items()})
        return known[root]

    def cone(self, net):
        """nets of a net's fan-in, down to register, port and macro outputs"""
        nets = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            inst, _ = self.module.drivers.get(current, (None, None))
            if inst is not None and self.kind(inst) not in ("leaf", "tie") and not self.is_free(inst):
                stack.extend(self.inputs(inst).values())
        return sorted(nets)

    def fanout(self, net, limit):
        """endpoints that a net reaches through logic, or None beyond limit"""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.module.ports.get(current) == "output":
                found.add(("port", current))
            for inst, pin in self.module.readers.get(current, []):
                kind = self.kind(inst)
                if kind == "leaf":
                    found.add((inst, pin))
                elif kind in ("gate", "buffer", "inverter"):
                    stack.append(self.module.instances[inst][1][self.library.output(self.master(inst))])
            if len(found) > limit:
                return None
        return found

    def endpoints(self):
        """input pins of registers, clock gates and macros, and the output ports"""
        found = {}
        for inst, (master, _) in self.module.instances.items():
            if self.library.kind(master) == "leaf":
                for pin, net in self.inputs(inst).items():
                    found[(inst, pin)] = net
        for port, direction in self.module.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


class Simulator:
    """values of identities on random leaves, in rounds of different bias, since the busy and enable
    cones are wide ORs that plain random vectors hold at 1; guided rounds hold the leaves of a cone
    that is known to differ at a vector that shows it, so that the cones behind it can differ too"""

    BIASES = [(1, False), (3, False), (6, False), (9, False), (3, True), (6, True), (None, False)]

    def __init__(self, shapes, library, seed):
        self.shapes = shapes
        self.library = library
        self.seed = seed
        self.representative = {}
        for master in sorted(library.cells):
            self.representative.setdefault(family(master), master)
        self.rounds = []
        self.values = []
        for bias in self.BIASES:
            self.add_round(bias, {})

    def add_round(self, bias, fixed):
        self.rounds.append((bias, fixed))
        self.values.append({})

    def leaf(self, ident, index):
        (depth, inverted), fixed = self.rounds[index]
        if ident in fixed:
            return fixed[ident]
        source = random.Random(f"{self.seed}:{index}:{self.shapes.nodes[ident]!r}")
        if depth is None:
            depth, inverted = source.randint(1, 9), source.random() < 0.3
        word = MASK
        for _ in range(depth):
            word &= source.getrandbits(VECTORS)
        return ~word & MASK if inverted else word

    def value(self, ident, index):
        values = self.values[index]
        stack = [ident]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            node = self.shapes.nodes[current]
            if node[0] in ("leaf", "port", "floating", "free"):
                values[current] = self.leaf(current, index)
            elif node[0] == "const":
                values[current] = MASK if node[1] else 0
            elif node[0] == "not":
                if node[1] not in values:
                    stack.append(node[1])
                    continue
                values[current] = ~values[node[1]] & MASK
            else:
                missing = [i for _, i in node[1] if i not in values]
                if missing:
                    stack.extend(missing)
                    continue
                master = self.representative[node[0]]
                values[current] = self.library.evaluate(master, {p: values[i] for p, i in node[1]})
            stack.pop()
        return values[ident]

    def words(self, ident):
        return [self.value(ident, index) for index in range(len(self.rounds))]

    def signature(self, ident):
        return tuple(hash(word) for word in self.words(ident))

    def witness(self, first, second):
        """round and vector at which two identities differ, or None"""
        for index in range(len(self.rounds)):
            difference = self.value(first, index) ^ self.value(second, index)
            if difference:
                return index, (difference & -difference).bit_length() - 1
        return None

    def support(self, ident):
        found = set()
        seen = set()
        stack = [ident]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            node = self.shapes.nodes[current]
            if node[0] in ("leaf", "port", "floating", "free"):
                found.add(current)
            elif node[0] == "not":
                stack.append(node[1])
            elif node[0] != "const":
                stack.extend(i for _, i in node[1])
        return found

    def guide(self, first, second):
        """rounds that hold the leaves on which a known difference rests, and draw the others"""
        index, bit = self.witness(first, second)
        leaves = sorted(self.support(first) | self.support(second))
        held = {leaf: MASK if (self.value(leaf, index) >> bit) & 1 else 0 for leaf in leaves}
        if len(leaves) < VECTORS:
            # vector j flips leaf j alone: a leaf whose flip hides the difference is held, the rest are drawn
            self.add_round((1, False), {leaf: word ^ (1 << j) for j, (leaf, word) in enumerate(held.items())})
            last = len(self.rounds) - 1
            difference = self.value(first, last) ^ self.value(second, last)
            held = {leaf: word for j, (leaf, word) in enumerate(held.items()) if not (difference >> j) & 1}
        self.add_round((1, False), held)
        self.add_round((None, False), held)


def unit_of(key):
    if key[0] == "port":
        return "ports"
    if key[0].startswith("clockgate"):
        return "inferred clock gates"
    return key[0].split(".")[0]


def odb_name(name, module):
    bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if bit and bit.group(1) in module.widths:
        return f"{bit.group(1)}[{bit.group(2)}]"
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(name):
    return "{" + name + "}"


# one gate that joins an endpoint's old net F with a new net H: cell, function, pins of F and H
REPAIRS = [
    ("sg13g2_or2_1", lambda f, h: f | h, ("A", "B")),
    ("sg13g2_and2_1", lambda f, h: f & h, ("A", "B")),
    ("sg13g2_nor2b_1", lambda f, h: f & ~h & MASK, ("B_N", "A")),
    ("sg13g2_nand2b_1", lambda f, h: (f | ~h) & MASK, ("A_N", "B")),
]


def check_repairs(library):
    source = random.Random("repairs")
    f, h = source.getrandbits(VECTORS), source.getrandbits(VECTORS)
    for master, function, (f_pin, h_pin) in REPAIRS:
        if library.evaluate(master, {f_pin: f, h_pin: h}) != function(f, h):
            raise SystemExit(f"{master} does not have the function that this script gives it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", help="netlist written from the routed database")
    parser.add_argument("synthesized", help="synthesized netlist of the database's RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="cell library, for the cells' functions")
    parser.add_argument("--prefix", default="eco1_", help="first part of every new cell and net name")
    parser.add_argument("--expected", type=int, required=True, help="endpoints that the patch is meant to change")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--seed", default="eco", help="seed of the random vectors")
    parser.add_argument("--free", action="append", default=[],
                        help="cells (a pattern) whose outputs count as free inputs; they are created under their "
                             "own names, and each such cell that nothing reads is listed beside its partner")
    parser.add_argument("--hold", action="append", default=[],
                        help="REGISTER=VALUE: the register's bits are held at the value in extra rounds of every bias, "
                             "for a patch that only a rare state reaches, such as a read of one address")
    parser.add_argument("--keep-database", action="store_true",
                        help="no cell of the routed database may be left without a reader: an endpoint's cone is "
                             "copied only where no joining gate serves")
    parser.add_argument("--select", action="store_true",
                        help="the registers that --hold names form the patch's select term, built once from their "
                             "outputs in the database; an endpoint whose new cone reads a free cell then takes "
                             "one gate that adds the free cell under the select, and another may join the select")
    parser.add_argument("--pairs", help="list to write of the free cells that nothing reads, each with the free cell "
                                        "of the same group that its group's loads read")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    check_repairs(library)
    shapes = Shapes()
    final = Design(arguments.final, library, shapes)
    before = Design(arguments.synthesized, library, shapes, arguments.free)
    after = Design(arguments.patched, library, shapes, arguments.free)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # endpoints whose cones differ
    old_endpoints = before.endpoints()
    new_endpoints = after.endpoints()
    only_old = sorted(set(old_endpoints) - set(new_endpoints))
    only_new = sorted(set(new_endpoints) - set(old_endpoints))
    common = sorted(set(old_endpoints) & set(new_endpoints))
    say(f"endpoints compared: {len(common)}")
    if only_old or only_new:
        say(f"endpoints of one netlist only: {len(only_old)} before, {len(only_new)} after")
        for key in only_old + only_new:
            say(f"  {'/'.join(key)}")
        raise SystemExit("the patch adds or removes endpoints, which this script does not place")

    def pair(key):
        return before.ident(old_endpoints[key]), after.ident(new_endpoints[key])

    differing = [key for key in common if len(set(pair(key))) == 2]
    say(f"endpoints whose cone differs in structure: {len(differing)}")

    # function of the differing cones, on shared random leaves
    simulator = Simulator(shapes, library, arguments.seed)
    held = {}
    if arguments.hold:
        rules = {}
        for rule in arguments.hold:
            register, value = rule.rsplit("=", 1)
            rules[register] = int(value, 0)
        found = set()
        for ident, node in enumerate(shapes.nodes):
            if node[0] != "leaf":
                continue
            bit = re.fullmatch(r"(.*?)(?:\[(\d+)\])?\$.*", node[1])
            if bit and bit.group(1) in rules:
                held[ident] = MASK if (rules[bit.group(1)] >> int(bit.group(2) or 0)) & 1 else 0
                found.add(bit.group(1))
        for register in rules:
            if register not in found:
                raise SystemExit(f"--hold {register} matches no register output in the compared cones")
        say(f"register outputs held in {len(Simulator.BIASES)} extra rounds: {len(held)}")
        for bias in Simulator.BIASES:
            simulator.add_round(bias, held)
    changed = [key for key in differing if simulator.witness(*pair(key))]
    guided = set()
    while len(guided) < len(changed):
        for key in changed:
            if key not in guided:
                simulator.guide(*pair(key))
                guided.add(key)
        changed += [key for key in differing if key not in changed and simulator.witness(*pair(key))]
    restructured = [key for key in differing if key not in changed]
    say(f"endpoints whose function changed: {len(changed)}" + "".join(f"\n  {'/'.join(key)}" for key in changed))
    if restructured:
        say(f"endpoints restructured by synthesis, same function on {len(simulator.rounds)} rounds of {VECTORS} "
            f"random vectors: {len(restructured)}")
        by_unit = collections.Counter(unit_of(key) for key in restructured)
        for unit, count in sorted(by_unit.items(), key=lambda item: (-item[1], item[0])):
            say(f"  {unit}: {count}")
        say("  synthesis maps the whole design again and times it again, so cones far from the patch come")
        say("  out in other but equal gates; these keep the routed database's logic and are not edited")
    if len(changed) != arguments.expected:
        say(f"note: {len(changed)} changed endpoints where the patch is meant to change {arguments.expected}")
    if not changed:
        raise SystemExit("no endpoint changed function: nothing to edit")

    final_endpoints = final.endpoints()

    # nets of the routed database by identity, the root of each buffer tree first
    existing = {}
    for net in sorted(final.module.drivers) + sorted(n for n, d in final.module.ports.items() if d == "input"):
        ident = final.ident(net)
        driver = final.module.drivers.get(net)
        root = driver is None or final.kind(driver[0]) != "buffer"
        if ident not in existing or (root and not existing[ident][1]):
            existing[ident] = (net, root)

    # nets of the routed database by their values on the simulator's vectors; constants are left out,
    # since a rare term that no vector sets would otherwise match a tie cell
    by_value = {}
    for net in sorted(final.module.drivers):
        if final.kind(final.module.drivers[net][0]) != "buffer":
            by_value.setdefault(simulator.signature(final.ident(net)), net)
    constants = {simulator.signature(shapes.intern(("const", level))) for level in (0, 1)}
    created = {}
    same_structure = set()
    same_function = set()

    def counterpart(ident, note=False):
        """a net of the database, or one already created, with this logic"""
        if ident in existing:
            if note:
                same_structure.add(existing[ident][0])
            return existing[ident][0]
        if ident in created:
            return created[ident]
        signature = simulator.signature(ident)
        if signature in by_value and signature not in constants:
            if note:
                same_function.add(by_value[signature])
            return by_value[signature]
        return None

    def driver_of(net):
        inst, _ = after.module.drivers.get(net, (None, None))
        if inst is None or after.kind(inst) in ("leaf", "tie"):
            raise SystemExit(f"{net} of the patched netlist has no counterpart in the routed database")
        return inst

    def plan(net):
        """the identities that a copy of a net's cone would create"""
        needed = set()
        stack = [net]
        while stack:
            current = stack.pop()
            ident = after.ident(current)
            if ident in needed or counterpart(ident) is not None:
                continue
            if shapes.nodes[ident][0] == "free":
                needed.add(ident)
                continue
            inst = driver_of(current)
            if after.kind(inst) != "buffer":
                needed.add(ident)
            stack.extend(after.inputs(inst).values())
        return needed

    # copy of the patched cones down to logic that the database has
    cells = []
    readers = collections.defaultdict(list)

    def add_cell(master, pins, name=None, output=None):
        name = name or f"{arguments.prefix}cell_{len(cells)}"
        output = output or f"{arguments.prefix}net_{len(cells)}"
        cells.append((name, master, library.output(master), output, pins))
        for pin, source in pins.items():
            readers[source].append((name, pin))
        return output

    def build(net):
        ident = after.ident(net)
        found = counterpart(ident, note=True)
        if found is not None:
            return found
        if shapes.nodes[ident][0] == "free":
            inst = shapes.nodes[ident][1]
            created[ident] = add_cell(after.master(inst), {}, inst, net)
            return created[ident]
        inst = driver_of(net)
        if after.kind(inst) == "buffer":
            return build(next(iter(after.inputs(inst).values())))
        pins = {pin: build(source) for pin, source in sorted(after.inputs(inst).items())}
        created[ident] = add_cell(after.master(inst), pins)
        return created[ident]

    def same(first, second):
        return all(simulator.value(first, index) == simulator.value(second, index)
                   for index in range(len(simulator.rounds)))

    def target_of(key):
        """identity that an endpoint of the database must have: the patched netlist's, or its own"""
        if key in new_endpoints:
            return after.ident(new_endpoints[key])
        return final.ident(final.net_of(*key) if key[0] != "port" else key[1])

    # the select term: the AND of the held register outputs, in NOR4 groups of the zeros and AND4 of the rest
    select = []

    def select_net():
        if select:
            return select[0]
        if not held:
            raise SystemExit("--select needs registers named by --hold")
        literals = {}
        for ident, word in sorted(held.items()):
            net = counterpart(ident)
            if net is None:
                raise SystemExit(f"held register output {shapes.nodes[ident][1]} has no net in the routed database")
            literals[ident] = (net, word != 0)
        zeros = [ident for ident, (_, high) in literals.items() if not high]
        terms = [(literals[ident][0], ident) for ident, (_, high) in literals.items() if high]
        for start in range(0, len(zeros), 4):
            group = zeros[start:start + 4]
            master = f"sg13g2_nor{len(group)}_1" if len(group) > 1 else "sg13g2_inv_1"
            pins = dict(zip("ABCD", group))
            ident = compose(shapes, library, master, pins)
            created[ident] = add_cell(master, {pin: literals[i][0] for pin, i in pins.items()})
            terms.append((created[ident], ident))
        while len(terms) > 1:
            group, terms = terms[:4], terms[4:]
            master = f"sg13g2_and{len(group)}_1"
            pins = dict(zip("ABCD", (ident for _, ident in group)))
            ident = compose(shapes, library, master, pins)
            created[ident] = add_cell(master, dict(zip("ABCD", (net for net, _ in group))))
            terms.append((created[ident], ident))
        select.extend(terms[0])
        say(f"edit: select term {select[0]} from {len(literals)} held register outputs, {len(cells)} cells")
        return select[0]

    def select_edit(key, current, target):
        """one gate: the old net joined with the select, or a free cell added under it"""
        select_net()
        old = final.ident(current)
        for free in sorted(f for f in simulator.support(target) if shapes.nodes[f][0] == "free"):
            pins = {"A1": free, "A2": select[1], "B1": old}
            if same(compose(shapes, library, "sg13g2_a21o_1", pins), target):
                inst, pin = shapes.nodes[free][1:]
                level = build(after.net_of(inst, pin))
                say(f"edit: {'/'.join(key)}: sg13g2_a21o_1 adds {level} under the select to its old net {current}")
                return add_cell("sg13g2_a21o_1", {"A1": level, "A2": select[0], "B1": current})
        for master, _, (f_pin, h_pin) in REPAIRS:
            if same(compose(shapes, library, master, {f_pin: old, h_pin: select[1]}), target):
                say(f"edit: {'/'.join(key)}: {master} joins its old net {current} with the select")
                return add_cell(master, {f_pin: current, h_pin: select[0]})
        return None

    # each endpoint takes the cheapest of three edits: a copy of its whole new cone; one gate at the
    # endpoint that joins its old net with a net of the new cone; or, with a net that an earlier edit
    # made, one gate that joins that net with a net inside the endpoint's old cone and takes over all
    # of the latter's loads, where every endpoint that those loads reach comes out as patched
    rewired = []
    moved = []
    joins = []
    fixed = set()
    for key in changed:
        if key in fixed:
            continue
        current = final.net_of(*key) if key[0] != "port" else key[1]
        target = after.ident(new_endpoints[key])
        if arguments.select:
            output = select_edit(key, current, target)
            if output is not None:
                rewired.append((key, current, output))
                fixed.add(key)
                continue
        # the order of choice: fewest cells, then most endpoints mended, then fewest loads moved
        best = (len(plan(new_endpoints[key])) + (1 << 20 if arguments.keep_database else 0), 0, 0, "copy", None)
        for net in after.cone(new_endpoints[key]):
            for repair in REPAIRS:
                joined = compose(shapes, library, repair[0], dict(zip(repair[2], (final.ident(current), after.ident(net)))))
                if same(joined, target):
                    cost = len(plan(net)) + 1
                    if cost < best[0]:
                        best = (cost, 0, 0, "join", (net, repair))
        sources = joins + ([best[4][0]] if best[3] == "join" and best[4][0] not in joins else [])
        for source in sources:
            cost = len(plan(source)) + 1
            for inner in final.cone(current):
                loads = [r for r in final.module.readers.get(inner, []) if final.kind(r[0]) != "diode"]
                if (cost, -len(changed), len(loads)) >= best[:3] or final.module.ports.get(inner):
                    continue
                reached = final.fanout(inner, 64)
                if reached is None or not all(e in new_endpoints or e in final_endpoints for e in reached):
                    continue
                rank = (cost, -len(reached & set(changed)), len(loads))
                if rank >= best[:3]:
                    continue
                for repair in REPAIRS:
                    pins = dict(zip(repair[2], (final.ident(inner), after.ident(source))))
                    replacement = compose(shapes, library, repair[0], pins)
                    if not same(final.substitute(current, inner, replacement), target):
                        continue
                    if all(same(final.substitute(final_endpoints[e], inner, replacement), target_of(e))
                           for e in sorted(reached)):
                        best = (*rank, "inner", (inner, source, repair, reached, loads))
                        break
        if best[3] == "copy":
            rewired.append((key, current, build(new_endpoints[key])))
            say(f"edit: {'/'.join(key)}: its new cone is copied")
        elif best[3] == "join":
            net, (master, _, (f_pin, h_pin)) = best[4]
            joins.append(net)
            rewired.append((key, current, add_cell(master, {f_pin: current, h_pin: build(net)})))
            say(f"edit: {'/'.join(key)}: {master} joins its old net {current} with the copy of patched net {net}")
        else:
            inner, source, (master, _, (f_pin, h_pin)), reached, loads = best[4]
            if source not in joins:
                joins.append(source)
            output = add_cell(master, {f_pin: inner, h_pin: build(source)})
            moved.extend((load, inner, output) for load in loads)
            fixed |= reached & set(changed)
            say(f"edit: {'/'.join(key)}: {master} joins net {inner} of its old cone with the copy of patched net {source}, "
                f"and takes over its {len(loads)} loads, which reach {len(reached)} endpoints: "
                f"{', '.join('/'.join(e) for e in sorted(reached))}")
        fixed.add(key)
    rewired = [(key, current, target) for key, current, target in rewired if target != current]

    # the select's loads in groups of at most the kit's fanout, each behind a buffer of its own
    if select:
        loads = [(pins, pin) for _, _, _, _, pins in cells for pin, source in pins.items() if source == select[0]]
        if len(loads) > FANOUT:
            for start in range(0, len(loads), FANOUT):
                tap = add_cell("sg13g2_buf_2", {"A": select[0]})
                for pins, pin in loads[start:start + FANOUT]:
                    pins[pin] = tap
            say(f"edit: the select's {len(loads)} loads behind {(len(loads) + FANOUT - 1) // FANOUT} buffers")

    # gates left without a reader once the endpoints are rewired
    live = {net: [r for r in final.module.readers.get(net, []) if final.kind(r[0]) != "diode"]
            for net in final.module.drivers}
    diodes = {net: [r[0] for r in final.module.readers.get(net, []) if final.kind(r[0]) == "diode"]
              for net in final.module.drivers}
    for net, pins in readers.items():
        live.setdefault(net, []).extend(pins)
    for key, current, _ in rewired:
        if key[0] != "port":
            live[current].remove(key)
    for load, inner, output in moved:
        live[inner].remove(load)
        live.setdefault(output, []).append(load)
    removed = []
    work = sorted(current for _, current, _ in rewired)
    while work:
        net = work.pop()
        if live.get(net) or final.module.ports.get(net) == "output" or net not in final.module.drivers:
            continue
        inst, _ = final.module.drivers[net]
        if final.kind(inst) not in ("gate", "buffer", "inverter") or inst in (r[0] for r in removed):
            continue
        removed.append((inst, final.master(inst)))
        removed.extend((diode, final.master(diode)) for diode in diodes.get(net, []))
        for pin, source in sorted(final.inputs(inst).items()):
            if source in live and (inst, pin) in live[source]:
                live[source].remove((inst, pin))
                work.append(source)

    # free cells that nothing reads, such as the unused cell of a pair, beside the created one of their group
    used = {name: master for name, master, _, _, pins in cells if not pins and after.is_free(name)}
    unread = []
    for inst, (master, _) in sorted(after.module.instances.items()):
        if not after.is_free(inst) or inst in used:
            continue
        group = inst.rsplit(".", 1)[0]
        partners = [name for name in used if name.rsplit(".", 1)[0] == group]
        if len(partners) != 1:
            raise SystemExit(f"{inst}: no single created free cell of its group {group}")
        unread.append((inst, master, partners[0]))

    # report
    say()
    if arguments.free:
        say(f"free cells created under their own names: {len(used)}")
        say(f"free cells that nothing reads, placed beside their partner by a later stage: {len(unread)}")
        for inst, master, partner in unread:
            say(f"  {inst} ({master}) beside {partner}")
    say(f"endpoints rewired: {len(rewired)}")
    for key, current, target in rewired:
        say(f"  {'/'.join(key)}: {current} -> {target}")
    say(f"loads moved: {len(moved)}")
    for load, inner, output in moved:
        say(f"  {'/'.join(load)}: {inner} -> {output}")
    say(f"the copies stop at {len(same_structure)} nets of the database of the same structure and "
        f"{len(same_function)} of the same function on every vector")
    say(f"cells to add: {len(cells)}")
    for master, count in sorted(collections.Counter(c[1] for c in cells).items()):
        say(f"  {master}: {count}")
    say(f"cells to remove (dead once rewired): {len(removed)}")
    for master, count in sorted(collections.Counter(m for _, m in removed).items()):
        say(f"  {master}: {count}")
    for inst, master in removed:
        say(f"  removed {inst} ({master})")
    say(f"estimate: {len(cells)} cells added, {len(removed)} removed, {len(rewired)} endpoints rewired, "
        f"{len(moved)} loads moved")
    say("note: matches by function and the joining gates rest on the simulated vectors; the equivalence check "
        "proves them")
    Path(arguments.report).write_text("\n".join(lines) + "\n")

    # edits, in odb commands
    module = final.module
    out = ["# written by scripts/eco_cone.py from the netlists it names below; do not edit",
           f"# routed: {arguments.final}", f"# synthesized: {arguments.synthesized}", f"# patched: {arguments.patched}",
           "set block [ord::get_db_block]",
           "set db [ord::get_db]",
           f"set eco_goal_added {len(cells)}",
           f"set eco_goal_removed {len(removed)}",
           "set eco_cells {}",
           "set eco_endpoints {}",
           "set eco_released {}",
           "set eco_moved {}",
           ""]
    def own(name):
        return name if name.startswith(arguments.prefix) else odb_name(name, module)

    for name, master, output, net, _ in cells:
        out.append(f"set cell [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(own(name))}]")
        out.append(f"[$cell findITerm {output}] connect [odb::dbNet_create $block {tcl_word(own(net))}]")
        out.append("lappend eco_cells $cell")
    for name, _, _, _, pins in cells:
        for pin, source in pins.items():
            out.append(f"[[$block findInst {tcl_word(own(name))}] findITerm {pin}] connect [$block findNet {tcl_word(own(source))}]")
    for key, current, target in rewired:
        target_name = own(target)
        if key[0] == "port":
            out.append(f"set bterm [$block findBTerm {tcl_word(odb_name(key[1], module))}]")
            out.append("lappend eco_released [[$bterm getNet] getName]")
            out.append("$bterm disconnect")
            out.append(f"$bterm connect [$block findNet {tcl_word(target_name)}]")
        else:
            out.append(f"set iterm [[$block findInst {tcl_word(odb_name(key[0], module))}] findITerm {key[1]}]")
            out.append("lappend eco_released [[$iterm getNet] getName]")
            out.append("$iterm disconnect")
            out.append(f"$iterm connect [$block findNet {tcl_word(target_name)}]")
    for load, _, output in moved:
        out.append(f"set iterm [[$block findInst {tcl_word(odb_name(load[0], module))}] findITerm {load[1]}]")
        out.append("$iterm disconnect")
        out.append(f"$iterm connect [$block findNet {output}]")
        out.append("lappend eco_moved $iterm")
    for key in changed:
        if key[0] != "port":
            out.append(f"lappend eco_endpoints [[$block findInst {tcl_word(odb_name(key[0], module))}] findITerm {key[1]}]")
    Path(arguments.edits).write_text("\n".join(out) + "\n")
    if arguments.pairs:
        Path(arguments.pairs).write_text("".join(f"{tcl_word(own(inst))} {master} {tcl_word(own(partner))}\n"
                                                 for inst, master, partner in unread))


if __name__ == "__main__":
    main()
