import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import netlist

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[lh]")
SRAM = re.compile(r"RM_IHPSG13_")
FILLER = re.compile(r"fill|decap|tap|antenna", re.I)

# clock input and outputs of the cells that pass the clock on
PASS = {"buffer": (("A",), "Y", "X"), "gate": (("CLK",), "GCLK"), "mux": (("A0", "A1"), "X")}

GROUPS = {"gate": "clock gates", "mux": "logic", "flop": "registers", "latch": "latches", "logic": "logic",
          "buffer": "logic", "sram": "SRAMs", "block": "hardened blocks", "filler": "fill, taps and antenna cells"}
ORDER = ["clock gates", "clock muxes", "registers", "latches", "logic", "SRAMs", "hardened blocks",
         "spare cells", "fill, taps and antenna cells"]


def kind(master):
    for name, pattern in (("buffer", BUFFER), ("gate", GATE), ("mux", MUX), ("flop", FLOP),
                          ("latch", LATCH), ("sram", SRAM)):
        if pattern.match(master):
            return name
    if not master.startswith("sg13g2_"):
        return "block"
    return "filler" if FILLER.search(master) else "logic"


def size(master):
    digits = re.search(r"_(\d+)$", master)
    return int(digits.group(1)) if digits else 0


def short(master):
    return master.replace("sg13g2_", "")


def read_report(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)} (header: {' '.join(header)})")
        index = [header.index(c) for c in COLUMNS]
        power = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                instance, cell, *values = [fields[i] for i in index]
                internal, switching, leakage, total = [float(v) for v in values]
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed row: {line.strip()[:100]}") from None
            if not all(math.isfinite(v) for v in (internal, switching, leakage, total)):
                raise ValueError(f"{path}:{number}: a figure is not finite")

            # the parts are rounded apart from the total
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise ValueError(f"{path}:{number}: {instance}: total_w is not the sum of its parts")
            if instance in power:
                raise ValueError(f"{path}:{number}: {instance} is reported twice")
            power[instance] = (cell, {"internal": internal, "switching": switching, "total": total})
    if not power:
        raise ValueError(f"{path}: no instances")
    return power


def read_components(path):
    components = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif declared is not None and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    if declared is None or len(components) != declared:
        raise ValueError(f"{path}: COMPONENTS not read in full")
    return components


def top_module(path):
    modules = netlist.read([path])
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    if used & set(modules) or len(modules) != 1:
        raise ValueError(f"{path}: only a flat netlist of one module is read")
    return next(iter(modules.values()))


def match(power, module, def_path):
    for instance, (master, _) in module.instances.items():
        if instance not in power:
            raise ValueError(f"{instance} ({master}) of the netlist is not in the report")
        if power[instance][0] != master:
            raise ValueError(f"{instance} is {master} in the netlist, {power[instance][0]} in the report")
    unknown = [i for i, (cell, _) in power.items() if i not in module.instances and kind(cell) != "filler"]
    if unknown:
        raise ValueError(f"{len(unknown)} instances of the report are not in the netlist, "
                         f"e.g. {unknown[0]} ({power[unknown[0]][0]})")
    if def_path:
        components = read_components(def_path)
        for instance, (cell, _) in power.items():
            if components.get(instance) != cell:
                raise ValueError(f"{instance} ({cell}) of the report is not a component of {def_path}")
        if len(components) != len(power):
            raise ValueError(f"{def_path}: {len(components)} components, {len(power)} reported")


class Tree:
    """the cells of one clock from its port to the sinks' clock pins"""

    def __init__(self, module, port):
        self.module = module
        self.port = port
        self.parent = {}
        self.children = defaultdict(list)
        self.sinks = defaultdict(list)
        self.other = []
        self.cells = []
        if module.ports.get(port) != "input":
            raise ValueError(f"no input port {port}")

        stack = [(port, None)]
        while stack:
            net, driver = stack.pop()
            for instance, pin in module.readers.get(net, []):
                master, pins = module.instances[instance]
                what = kind(master)
                if what in PASS and pin in PASS[what][0]:
                    if instance in self.parent:
                        raise ValueError(f"{instance} is reached twice from {port}")
                    self.parent[instance] = driver
                    self.children[driver].append(instance)
                    self.cells.append(instance)
                    stack.extend((pins[p], instance) for p in PASS[what][1:] if p in pins)
                elif (what in ("flop", "latch") and pin in ("CLK", "GATE", "GATE_N")
                      or what == "sram" and pin.endswith("CLK") or what == "block"):
                    self.sinks[driver].append((instance, what))
                else:
                    self.other.append((instance, pin))
        if not self.cells or not any(self.sinks.values()):
            raise ValueError(f"{port} drives no clock tree")
        self.split()

    def kind(self, instance):
        return kind(self.module.instances[instance][0])

    def below(self, instance):
        found = []
        stack = list(self.children[instance])
        while stack:
            cell = stack.pop()
            found.append(cell)
            stack.extend(self.children[cell])
        return found

    def registers_below(self, instance):
        return sum(1 for c in [instance] + self.below(instance) for _, what in self.sinks[c] if what == "flop")

    def loads(self, instance):
        """sinks and clock gates or muxes on a buffer's output"""
        return self.sinks[instance] + [(c, self.kind(c)) for c in self.children[instance]
                                       if self.kind(c) != "buffer"]

    def reached(self, instance):
        """a buffer's sinks, with those behind the clock gates and muxes it drives"""
        found = list(self.sinks[instance])
        for child in self.children[instance]:
            if self.kind(child) != "buffer":
                found += [s for c in [child] + self.below(child) for s in self.sinks[c]]
        return found

    def split(self):
        """the entry gate or mux, the buffers before it, beside it and below it by depth, and the
        buffers below the other gates"""
        gates = [c for c in self.cells if self.kind(c) in ("gate", "mux")]
        if not gates:
            raise ValueError(f"{self.port} has no clock gate or mux")
        self.entry = max(gates, key=self.registers_below)
        self.entry_kind = self.kind(self.entry)

        self.root = []
        cell = self.parent[self.entry]
        while cell:
            self.root.append(cell)
            cell = self.parent[cell]
        self.root.reverse()

        self.depth = {}
        self.branch = {}
        self.gated = []
        stack = [(c, 1, "main") for c in self.children[self.entry]]
        stack += [(c, 1, "ungated") for r in [None] + self.root for c in self.children[r]
                  if c not in self.root and c != self.entry]
        while stack:
            cell, level, side = stack.pop()
            if self.kind(cell) != "buffer":
                self.gated.extend(b for b in self.below(cell) if self.kind(b) == "buffer")
                continue
            self.depth[cell] = level
            self.branch[cell] = side
            stack.extend((c, level + 1, side) for c in self.children[cell])
        if "main" not in self.branch.values():
            raise ValueError(f"no buffers below the entry {self.entry_kind} {self.entry}")
        self.leaves = [c for c in self.depth if self.loads(c)]


def port_registers(module):
    """flops whose D is reached from an input port, or whose Q reaches an output port, through logic"""
    found = set()

    def walk(start, forward):
        seen = set()
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if forward:
                steps = module.readers.get(net, [])
            else:
                steps = [module.drivers[net]] if net in module.drivers else []
            for instance, pin in steps:
                master, pins = module.instances[instance]
                what = kind(master)
                if what == "flop":
                    if pin == "D" if forward else pin.startswith("Q"):
                        found.add(instance)
                elif what in ("logic", "buffer", "mux"):
                    stack.extend(n for p, n in pins.items() if (p in netlist.CELL_OUTPUTS) == forward)

    walk([p for p, d in module.ports.items() if d == "input"], True)
    walk([p for p, d in module.ports.items() if d == "output"], False)
    return found


class Sum:
    def __init__(self):
        self.count = 0
        self.watts = Counter()
        self.cells = Counter()

    def add(self, instance, power):
        cell, watts = power[instance]
        self.count += 1
        self.watts.update(watts)
        self.cells[cell] += 1

    def mw(self, part="total"):
        return 1000 * self.watts[part]

    def mix(self):
        ordered = sorted(self.cells.items(), key=lambda item: (-size(item[0]), item[0]))
        return ", ".join(f"{n} {short(c)}" for c, n in ordered)


class Groups:
    """every reported instance in exactly one group, the tree's rows first"""

    def __init__(self, power, tree):
        self.power = power
        self.rows = []
        self.sums = defaultdict(Sum)
        self.placed = {}
        masters = tree.module.instances

        entry = tree.entry_kind
        for index, cell in enumerate(tree.root):
            self.add(f"port to entry {entry}, depth {index + 1}", cell)
        self.add(f"entry {entry}", tree.entry)
        for side in ("main", "ungated"):
            cells = [c for c in tree.depth if tree.branch[c] == side]
            for level in sorted({tree.depth[c] for c in cells}):
                for cell in sorted(c for c in cells if tree.depth[c] == level and c not in tree.leaves):
                    self.add(f"{side} upper, depth {level}", cell)
            for cell in sorted((c for c in cells if c in tree.leaves), key=lambda c: -size(masters[c][0])):
                self.add(f"{side} leaves, {short(masters[cell][0])}", cell)
        for cell in tree.gated:
            sram = any(what == "sram" for c in [cell] + tree.below(cell) for _, what in tree.sinks[c])
            self.add("below the clock gates, " + ("to SRAM clock pins" if sram else "to registers"), cell)
        self.tree_rows = list(self.rows)
        for cell in tree.cells:
            if tree.kind(cell) == "mux" and cell != tree.entry:
                self.add("clock muxes", cell)

        for instance, (cell, _) in power.items():
            if instance not in self.placed:
                self.add("spare cells" if instance.startswith("spare_") else GROUPS[kind(cell)], instance)
        if len(self.placed) != len(power):
            raise ValueError("the groups do not add up to the report")

    def add(self, group, instance):
        if instance in self.placed:
            raise ValueError(f"{instance} falls in {self.placed[instance]} and {group}")
        self.placed[instance] = group
        if group not in self.sums:
            self.rows.append(group)
        self.sums[group].add(instance, self.power)

    def mw(self, prefix):
        return sum(self.sums[r].mw() for r in self.rows if r.startswith(prefix))

    def count(self, prefix):
        return sum(self.sums[r].count for r in self.rows if r.startswith(prefix))


def print_table(header, body):
    widths = [max(len(str(row[k])) for row in body + [header]) for k in range(len(header))]
    for row in [header] + body:
        cells = [str(c).ljust(w) if h in ("group", "cell", "cells") else str(c).rjust(w)
                 for h, c, w in zip(header, row, widths)]
        print("  " + "  ".join(cells).rstrip())


def print_tree(tree, groups, power, total):
    print(f"\n{tree.port} clock tree (entry {tree.entry_kind} {tree.entry}, depth counted from its output)")
    sums = groups.sums
    print_table(("group", "count", "internal mW", "switching mW", "total mW", "share", "cells"),
                [(r, sums[r].count, f"{sums[r].mw('internal'):.3f}", f"{sums[r].mw('switching'):.3f}",
                  f"{sums[r].mw():.3f}", f"{100 * sums[r].mw() / total:.1f}%", sums[r].mix())
                 for r in groups.tree_rows])
    for label, prefix in (("upper buffers", "main upper"), ("leaf buffers", "main leaves"),
                          (f"tree below the entry {tree.entry_kind}", "main ")):
        print(f"main {label}: {groups.count(prefix)}, {groups.mw(prefix):.3f} mW")

    # leaves by topology against the tree builder's names
    mixed = [c for c in tree.leaves if any(tree.kind(x) == "buffer" for x in tree.children[c])]
    named = {c for c in tree.depth if "_leaf_" in c}
    print(f"leaves are the buffers that drive a register, latch, clock gate, SRAM or block clock pin: "
          f"{len(tree.leaves)} in the main and ungated trees, of which {len(mixed)} also drive buffers")
    print(f"{len(named)} of their buffers are named as leaves: {len(named - set(tree.leaves))} of them drive only "
          f"buffers and {len(set(tree.leaves) - named)} leaves are not named so")
    by_region = defaultdict(Sum)
    for cell in tree.cells:
        if "_leaf_" in cell and tree.module.instances[cell][0].startswith("sg13g2_buf_"):
            region = (f"before the entry {tree.entry_kind}" if cell in tree.root
                      else f"{tree.branch[cell]} tree" if cell in tree.branch else "below the clock gates")
            by_region[region].add(cell, power)
    print(f"non-inverting buffers named as leaves anywhere on {tree.port}: "
          f"{sum(s.count for s in by_region.values())}, {sum(s.mw() for s in by_region.values()):.3f} mW ("
          + ", ".join(f"{s.count} {region} {s.mw():.3f} mW" for region, s in sorted(by_region.items())) + ")")
    if tree.other:
        print(f"clock nets also read by {len(tree.other)} other pins, e.g. "
              + ", ".join(f"{i}/{p}" for i, p in tree.other[:3]))
    clocked = {i for sinks in tree.sinks.values() for i, _ in sinks}
    idle = [i for i, (m, _) in tree.module.instances.items() if kind(m) == "flop" and i not in clocked]
    print(f"flops not clocked from {tree.port}: {len(idle)} "
          f"({sum(1 for i in idle if i.startswith('spare_'))} of them spare)")


def print_groups(tree, groups, power, total):
    sums = groups.sums
    print("\nby group")
    summary = [("clock tree", sum(sums[r].count for r in groups.tree_rows),
                sum(sums[r].mw() for r in groups.tree_rows))]
    others = [r for r in groups.rows if r not in groups.tree_rows]
    summary += [(r, sums[r].count, sums[r].mw()) for r in ORDER + [r for r in others if r not in ORDER]
                if r in sums]
    width = max(len(name) for name, _, _ in summary)
    for name, count, watts in summary:
        print(f"  {name:<{width}}  {count:>7}  {watts:8.3f} mW  {100 * watts / total:5.1f}%")
    print(f"  {'total':<{width}}  {len(power):>7}  {total:8.3f} mW")

    network = summary[0][2] + sums["clock gates"].mw() + sums["clock muxes"].mw()
    sequential = network + sums["registers"].mw() + sums["latches"].mw()
    print(f"clock network (the tree with the entry {tree.entry_kind}, clock gates and muxes): {network:.3f} mW, "
          f"{100 * network / total:.1f}% of the total; with the registers and latches {sequential:.3f} mW, "
          f"{100 * sequential / total:.1f}%")
    if tree.entry_kind == "gate":
        print(f"clock gates with the entry gate: {sums['clock gates'].count + 1}, "
              f"{sums['clock gates'].mw() + sums['entry gate'].mw():.3f} mW")
    if sums["hardened blocks"].count and not sums["hardened blocks"].mw():
        print(f"the {sums['hardened blocks'].count} hardened blocks stand at 0 mW: their power is not in this report")


def leaf_rows(tree, power, port_flops):
    rows = []
    for cell in tree.leaves:
        loads = tree.loads(cell)
        kinds = Counter(what for _, what in loads)
        kinds.update(tree.kind(c) for c in tree.children[cell] if tree.kind(c) == "buffer")
        behind = tree.reached(cell)
        rows.append({
            "instance": cell,
            "cell": tree.module.instances[cell][0],
            "branch": tree.branch[cell],
            "level": tree.depth[cell],
            "sinks": len(loads),
            "sink_kinds": " ".join(f"{k}:{n}" for k, n in sorted(kinds.items())),
            "leaf_mw": 1000 * power[cell][1]["total"],
            "sinks_mw": 1000 * sum(power[i][1]["total"] for i, what in loads if what not in ("sram", "block")),
            "sram_clock": "yes" if any(what == "sram" for _, what in behind) else "no",
            "port_path_register": "yes" if any(i in port_flops for i, _ in behind) else "no",
        })
    return rows


def print_leaves(rows):
    main = [r for r in rows if r["branch"] == "main"]
    sizes = sorted({r["cell"] for r in main}, key=lambda m: -size(m))
    print("\nmain leaves by size")
    body = []
    for master in sizes:
        group = [r for r in main if r["cell"] == master]
        sinks = sum(r["sinks"] for r in group)
        leaf = sum(r["leaf_mw"] for r in group)
        mixed = sum(1 for r in group if "buffer:" in r["sink_kinds"])
        body.append((master, len(group), mixed, sinks, f"{sinks / len(group):.2f}", f"{leaf:.3f}",
                     f"{1000 * leaf / len(group):.2f}"))
    print_table(("cell", "leaves", "also drive buffers", "sinks", "sinks/leaf", "leaf mW", "uW/leaf"), body)

    print("\nmain leaves with their sinks (the registers, latches and clock gates on their outputs; "
          "SRAMs not added)")
    body = []
    for master in sizes:
        group = [r for r in main if r["cell"] == master]
        leaf = sum(r["leaf_mw"] for r in group)
        sinks = sum(r["sinks_mw"] for r in group)
        body.append((master, len(group), f"{leaf:.3f}", sum(r["sinks"] for r in group), f"{sinks:.3f}",
                     f"{leaf + sinks:.3f}", f"{1000 * (leaf + sinks) / len(group):.2f}"))
    print_table(("cell", "leaves", "leaf mW", "sinks", "sinks mW", "together mW", "uW/leaf together"), body)


def write_leaves(path, rows, port_flops):
    columns = list(rows[0])
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in sorted(rows, key=lambda r: (r["branch"], r["instance"])):
            handle.write("\t".join(f"{row[c]:.6f}" if isinstance(row[c], float) else str(row[c])
                                   for c in columns) + "\n")
    print(f"\n{len(rows)} leaves written to {path}; {len(port_flops)} flops on port paths "
          f"(D from an input or Q to an output through logic)")


def breakdown(report_path, netlist_path, def_path, port, leaves_path):
    power = read_report(report_path)
    module = top_module(netlist_path)
    match(power, module, def_path)
    tree = Tree(module, port)
    groups = Groups(power, tree)
    port_flops = port_registers(module)
    rows = leaf_rows(tree, power, port_flops)

    total = 1000 * sum(w["total"] for _, w in power.values())
    print(f"power at the workload by group, from {os.path.basename(report_path)} ({len(power)} instances) "
          f"and {os.path.basename(netlist_path)}")
    print_tree(tree, groups, power, total)
    print_groups(tree, groups, power, total)
    print_leaves(rows)
    if leaves_path:
        write_leaves(leaves_path, rows, port_flops)


def run(report, verilog, def_path, port, leaves, quiet=False):
    saved = sys.stdout
    if quiet:
        sys.stdout = open(os.devnull, "w")
    try:
        breakdown(report, verilog, def_path, port, leaves)
        return 0
    except (OSError, ValueError, KeyError) as error:
        message = f"FAIL: power breakdown: {error}"
    finally:
        if quiet:
            sys.stdout.close()
            sys.stdout = saved
    print(message)
    return 1


def self_test(args):
    """bad copies of the inputs, each of which must fail"""
    os.makedirs(args.self_test, exist_ok=True)
    with open(args.report) as handle:
        text = handle.read()
    with open(args.netlist) as handle:
        verilog = handle.read()
    cases = []

    def write(name, content, description, is_report=True):
        path = os.path.join(args.self_test, name)
        with open(path, "w") as handle:
            handle.write(content)
        cases.append((description, path if is_report else args.report, args.netlist if is_report else path))

    write("cut.tsv", text[: len(text) // 2], "report cut in the middle of a row")
    write("renamed.tsv", text.replace("\ttotal_w", "\ttotal_mw", 1), "column total_w renamed total_mw")
    row = next(line for line in text.splitlines(keepends=True)[1:] if kind(line.split("\t")[1]) == "logic")
    name, rest = row.split("\t", 1)
    write("extra.tsv", text + f"{name}_copy\t{rest}", f"a row for {name}_copy, which the netlist lacks")
    write("unclocked.v", re.sub(rf"\.(\w+)\({re.escape(args.clock)}\)", r".\1(1'b0)", verilog),
          f"{args.clock} read by no cell", is_report=False)

    if run(args.report, args.netlist, None, args.clock, None, quiet=True):
        print("FAIL: self-test: the given inputs do not pass")
        return 1
    failures = 0
    for description, report, verilog_path in cases:
        print(f"{description}:")
        if run(report, verilog_path, None, args.clock, None, quiet=True) == 0:
            print("FAIL: self-test: the breakdown ran to the end")
            failures += 1
    if failures:
        return 1
    print("self-test: the breakdown fails on a cut report, a renamed column, an instance the netlist lacks "
          "and a netlist without its clock tree")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("--def", dest="def_path", help="the final DEF, which must hold every reported instance")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--leaves", help="file for one row per leaf buffer")
    parser.add_argument("--self-test", metavar="DIR", help="folder for the bad copies")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    return run(args.report, args.netlist, args.def_path, args.clock, args.leaves)


if __name__ == "__main__":
    sys.exit(main())
