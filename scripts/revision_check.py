import argparse
import os
import random
import re
import sys

import eco_cone
import netlist

BITS = 16
WIDTH = 32
ADDRESS = 0x0020
REGISTER = "u_reg_block.resp_rdata[{}]"
CELL = "u_reg_block.u_revision.g_bit[{}].u_{}"
PAIR = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}

# a read of REVISION as the register block decodes it; without the bridge running the state
# machine falls back to IDLE and the register keeps its value
DECODE = 1
HELD = ([(f"u_reg_block.state[{k}]", DECODE >> k & 1) for k in range(3)]
        + [("u_reg_block.access_we", 0)]
        + [(f"u_reg_block.access_addr[{k}]", ADDRESS >> k & 1) for k in range(16)]
        + [("u_axi_bridge.core_run", 1)])

# uniform, mostly low and mostly high draws of every other register, port and macro output
ROUNDS = [("uniform", 1, False), ("sparse", 3, False), ("dense", 3, True)]


class Cone:
    def __init__(self, module, library):
        self.module = module
        self.library = library

    def driver(self, net):
        """the driving cell and pin, its master and kind, or None for ports, literals and floating nets"""
        if net not in self.module.drivers:
            return None
        inst, pin = self.module.drivers[net]
        master = self.module.instances[inst][0]
        return inst, pin, master, self.library.kind(master)

    inputs = eco_cone.Design.inputs

    def level(self, master, pin):
        outputs, _ = self.library.cells[master]
        return int(outputs[pin].strip())

    def ties(self, root):
        """tie cells in the combinational fan-in of a net"""
        found = set()
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                continue
            inst, _, _, kind = driver
            if kind == "tie":
                found.add(inst)
            elif kind in ("gate", "buffer", "inverter"):
                stack.extend(self.inputs(inst).values())
        return found

    def values(self, roots, held, draw):
        """words of the roots on the vectors, held nets fixed and every other start drawn"""
        values = dict(held)
        for root in roots:
            stack = [root]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                literal = re.fullmatch(r"\d+'[bB]([01])", net)
                driver = self.driver(net)
                if literal:
                    values[net] = eco_cone.MASK if literal.group(1) == "1" else 0
                elif driver is None or driver[3] not in ("gate", "buffer", "inverter", "tie"):
                    values[net] = draw(net)
                elif driver[3] == "tie":
                    values[net] = eco_cone.MASK if self.level(driver[2], driver[1]) else 0
                else:
                    inst, _, master, _ = driver
                    inputs = self.inputs(inst)
                    missing = [n for n in inputs.values() if n not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    words = {pin: values[n] for pin, n in inputs.items()}
                    _, names = self.library.cells[master]
                    for pin in names:
                        words.setdefault(pin, draw(f"{inst}/{pin}"))
                    values[net] = self.library.evaluate(master, words)
                stack.pop()
        return [values[root] for root in roots]


def drawer(seed, name, depth, inverted):
    def draw(net):
        source = random.Random(f"{seed}:{name}:{net}")
        word = eco_cone.MASK
        for _ in range(depth):
            word &= source.getrandbits(eco_cone.VECTORS)
        return ~word & eco_cone.MASK if inverted else word
    return draw


def register_of(module, bit):
    """the register that holds a bit of the read data, and the net on its D pin"""
    name = REGISTER.format(bit)
    found = module.drivers.get(name)
    inst = found[0] if found else None
    if inst is None:
        matches = [i for i in module.instances if i == name or i.startswith(name + "$")]
        inst = matches[0] if len(matches) == 1 else None
    if inst is None:
        raise ValueError(f"no register {name}")
    pins = module.instances[inst][1]
    if not isinstance(pins.get("D"), str):
        raise ValueError(f"register {inst} has no D pin")
    return inst, pins["D"]


def check(path, library, expected, seed):
    """faults of one netlist, and its lines of report"""
    modules = netlist.read([path])
    if "nolana_ulrx" not in modules:
        raise ValueError(f"{path}: no module nolana_ulrx")
    module = modules["nolana_ulrx"]
    cone = Cone(module, library)
    faults = []
    lines = []

    held = {}
    for net, value in HELD:
        driver = cone.driver(net)
        if driver is None or driver[3] != "leaf":
            raise ValueError(f"{net} is not a register output of {path}")
        held[net] = eco_cone.MASK if value else 0
    registers = [register_of(module, bit) for bit in range(WIDTH)]

    # every read bit on each round's draws, and below each REVISION bit again with its tie net flipped
    rounds = [(name, drawer(seed, name, depth, inverted)) for name, depth, inverted in ROUNDS]
    normal = [cone.values([data for _, data in registers], held, draw) for _, draw in rounds]
    vectors = len(rounds) * eco_cone.VECTORS

    rows = []
    value = 0
    for bit, (register, data) in enumerate(registers):
        words = [word[bit] for word in normal]
        level = 1 if all(w == eco_cone.MASK for w in words) else 0 if all(w == 0 for w in words) else None
        if level is None:
            faults.append(f"bit {bit}: {register} D takes both values on a read of 0x{ADDRESS:04X}")
        else:
            value |= level << bit
        if bit >= BITS:
            continue

        cells = {kind: CELL.format(bit, kind) for kind in PAIR}
        present = {}
        for kind, name in cells.items():
            master = module.instances.get(name, (None,))[0]
            present[kind] = master == PAIR[kind]
            if master is None:
                faults.append(f"bit {bit}: no cell {name}")
            elif master != PAIR[kind]:
                faults.append(f"bit {bit}: {name} is {master}, not {PAIR[kind]}")
        reached = cone.ties(data)
        readers = [kind for kind, name in cells.items() if name in reached]
        source = readers[0] if len(readers) == 1 else None
        if not readers:
            faults.append(f"bit {bit}: {register} D is read from no cell of its pair")
        elif len(readers) > 1:
            faults.append(f"bit {bit}: {register} D is read from both cells of its pair")

        flipped = None
        if source and present[source]:
            tie = module.instances[cells[source]][1]
            net = next(n for pin, n in tie.items() if pin in netlist.CELL_OUTPUTS)
            tie_level = cone.level(PAIR[source], next(pin for pin in tie if pin in netlist.CELL_OUTPUTS))
            opposite = dict(held, **{net: 0 if tie_level else eco_cone.MASK})
            flips = [cone.values([data], opposite, draw)[0] for _, draw in rounds]
            if all(w == (0 if tie_level else eco_cone.MASK) for w in flips):
                flipped = 1 - tie_level
            else:
                faults.append(f"bit {bit}: {register} D does not follow its tie net {net} when it is flipped")
            if level is not None and level != tie_level:
                faults.append(f"bit {bit}: {register} D reads {level}, its tie cell {cells[source]} gives {tie_level}")
        rows.append((bit, register, data, cells[source] if source else "none",
                     "" if level is None else str(level), "" if flipped is None else str(flipped),
                     "both" if all(present.values()) else " ".join(k for k in PAIR if present[k]) or "none"))

    lines.append(f"revision check of {path}")
    lines.append(f"read of 0x{ADDRESS:04X} held in the register block: state DECODE (u_reg_block.state = "
                 f"3'b{DECODE:03b}), access_we 0, access_addr 0x{ADDRESS:04X} and the bridge running "
                 f"(u_axi_bridge.core_run 1); every other register, port and macro output drawn on {vectors} vectors")
    header = ("bit", "register", "D net", "read from", "D", "flipped", "pair present")
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    zero = all(word[bit] == 0 for word in normal for bit in range(BITS, WIDTH))
    lines.append(f"bits {BITS} to {WIDTH - 1}: {'0 on every vector' if zero else 'not 0 on every vector'}")
    lines.append(f"value read 0x{value:08X}, expected 0x{expected:08X}")
    if value != expected:
        faults.append(f"REVISION reads 0x{value:08X}, not 0x{expected:08X}")
    return faults, lines


def run(path, library, expected, seed, quiet=False):
    try:
        faults, lines = check(path, library, expected, seed)
    except (OSError, ValueError, KeyError) as error:
        faults, lines = [str(error)], []
    if not quiet:
        print("\n".join(lines))
    for fault in faults:
        print(f"fault: {fault}")
    return not faults


def reference(name):
    """a name as the netlist writes it, escaped where it must be"""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def instance_pattern(name):
    return re.compile(r"^(\s*sg13g2_tie(?:hi|lo)\s+" + re.escape(reference(name).strip()) + r"\s*)\((.*?)\);",
                      re.M | re.S)


def broken_copies(path, work, expected):
    """the netlist with the tie net of the highest bit that reads 1 replaced by a constant on its
    readers, with the unused tie cell of the lowest bit that reads 0 removed, and with that bit moved
    to its other tie cell"""
    with open(path) as handle:
        text = handle.read()
    module = netlist.read([path])["nolana_ulrx"]
    copies = []
    ones = [bit for bit in range(BITS) if expected >> bit & 1]
    zeros = [bit for bit in range(BITS) if not expected >> bit & 1]
    if not ones or not zeros:
        raise ValueError(f"self-test: 0x{expected:04X} has no bit at 1 and at 0 to break")

    high = ones[-1]
    net = module.instances[CELL.format(high, "high")][1]["L_HI"]

    def constant(match):
        return match.group(0) if match.group(1) == "L_HI" else f".{match.group(1)}(1'b1)"

    folded, count = re.subn(r"\.(\w+)\(\s*" + re.escape(reference(net).strip()) + r"\s*\)", constant, text)
    copies.append(("folded", f"bit {high}'s tie net replaced by 1'b1 on its readers", folded, count > 1))

    low = zeros[0]
    removed, count = instance_pattern(CELL.format(low, "high")).subn("", text)
    copies.append(("removed", f"bit {low}'s unused tiehi removed", removed, count == 1))

    net = module.instances[CELL.format(low, "low")][1]["L_LO"]
    moved, first = instance_pattern(CELL.format(low, "low")).subn(r"\1();", text)
    moved, second = instance_pattern(CELL.format(low, "high")).subn(
        lambda match: f"{match.group(1)}(.L_HI({reference(net)}));", moved)
    copies.append(("moved", f"bit {low} moved to its tiehi, as a metal change to 0x{expected | 1 << low:04X} would",
                   moved, first == 1 and second == 1))

    found = []
    for name, description, broken, edited in copies:
        if not edited:
            raise ValueError(f"self-test: the copy '{name}' could not be made from {path}")
        broken_path = os.path.join(work, f"{name}.v")
        with open(broken_path, "w") as handle:
            handle.write(broken)
        found.append((name, description, broken_path))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--expected", required=True, help="the release's REVISION value, e.g. 0x0103")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--work", help="folder for the self-test's broken copies")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    expected = int(args.expected, 0)

    try:
        library = eco_cone.Library(args.liberty)
    except (OSError, AttributeError) as error:
        print(f"FAIL: revision check: {args.liberty}: {error}")
        return 1
    if not args.self_test:
        passed = run(args.netlist, library, expected, args.seed)
        print(f"revision check: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    os.makedirs(args.work, exist_ok=True)
    if not run(args.netlist, library, expected, args.seed, quiet=True):
        print(f"FAIL: self-test: {args.netlist} does not pass itself")
        return 1
    try:
        copies = broken_copies(args.netlist, args.work, expected)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    failures = 0
    for name, description, path in copies:
        print(f"{name}: {description}")
        if run(path, library, expected, args.seed, quiet=True):
            print(f"FAIL: self-test: the check passed on {path}")
            failures += 1
    if failures:
        return 1
    print("self-test: the check fails on a folded bit, on a pair without its unused cell and on a moved bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
