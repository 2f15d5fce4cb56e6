#!/usr/bin/env python3
"""Clock gates of a patched netlist regrouped as those of the database's synthesized netlist, so that the cone
comparison meets each gate under the name and with the registers that the routed database gives it."""
import argparse
import re
import sys
from pathlib import Path

import netlist

GATE = re.compile(r"^clockgate\$_\d+$")
STATEMENT = re.compile(r"^[ \t]*(\S+)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\(.*?\);\n", flags=re.M | re.S)
MUX = "sg13g2_mux2_1"
OR = "sg13g2_or2_1"


class Text:
    """a flat netlist's text with its instance statements by name, edited in place"""

    def __init__(self, path, module):
        self.module = module
        self.text = Path(path).read_text()
        self.spans = {}
        for match in STATEMENT.finditer(self.text):
            name = match.group(2).strip().lstrip("\\")
            if name in module.instances:
                self.spans[name] = (match.start(), match.end())
        missing = [inst for inst in module.instances if inst not in self.spans]
        if missing:
            raise SystemExit(f"{path}: {len(missing)} instances not found in the text, such as {missing[0]}")
        self.replaced = {}
        self.added = []
        self.count = 0

    def net(self, name):
        bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if bit and bit.group(1) in self.module.widths:
            return f"{verilog_name(bit.group(1))}[{bit.group(2)}]"
        return verilog_name(name)

    def fresh(self, stem):
        self.count += 1
        return f"eco_{stem}_{self.count}"

    def remove(self, inst):
        self.replaced[inst] = ""

    def repin(self, inst, pins):
        start, end = self.spans[inst]
        statement = self.replaced.get(inst, self.text[start:end])
        for pin, net in pins.items():
            pattern = r"(\.\s*" + pin + r"\s*\()[^()]*(\))"
            statement, count = re.subn(pattern, lambda m: m.group(1) + self.net(net) + m.group(2), statement)
            if count != 1:
                raise SystemExit(f"{inst}: pin {pin} appears {count} times")
        self.replaced[inst] = statement

    def add(self, master, name, pins):
        output = next(net for pin, net in pins.items() if pin in netlist.CELL_OUTPUTS)
        self.added.append(f"  wire {verilog_name(output)};\n" if output.startswith("eco_") else "")
        self.added.append(f"  {master} {verilog_name(name)} (\n" +
                          ",\n".join(f"    .{pin}({self.net(net)})" for pin, net in pins.items()) + "\n  );\n")

    def write(self, path):
        pieces = []
        position = 0
        for inst, (start, end) in sorted(self.spans.items(), key=lambda item: item[1][0]):
            if inst in self.replaced:
                pieces.append(self.text[position:start])
                pieces.append(self.replaced[inst])
                position = end
        rest = self.text[position:]
        end = rest.rindex("endmodule")
        pieces.append(rest[:end] + "".join(self.added) + rest[end:])
        Path(path).write_text("".join(pieces))


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read(path):
    modules = netlist.read([path])
    if len(modules) != 1:
        raise SystemExit(f"{path}: {len(modules)} modules, expected one flat netlist")
    return next(iter(modules.values()))


def gates(module):
    """inferred gates with their registers, and the gate of each register"""
    found = {}
    of = {}
    for inst, (_, pins) in module.instances.items():
        if not GATE.match(inst):
            continue
        loads = sorted(load for load, pin in module.readers.get(pins["GCLK"], []) if pin == "CLK")
        if not loads:
            raise SystemExit(f"{inst} clocks no register")
        found[inst] = loads
        for register in loads:
            of[register] = inst
    return found, of


def hold(text, module, register, enable, clock):
    """the register on the gate's own clock, its D held by a multiplexer on the gate's enable"""
    pins = module.instances[register][1]
    held = text.fresh("hold")
    text.add(MUX, f"{held}_cell", {"X": held, "A0": pins["Q"], "A1": pins["D"], "S": enable})
    text.repin(register, {"CLK": clock, "D": held})


def check(arguments):
    """the cone comparison must find no changed function at a register whose gate of the database keeps its
    old enable, since the edits change only the register's data"""
    registers = set(Path(arguments.ungated).read_text().split())
    report = Path(arguments.report).read_text()
    section = re.search(r"^endpoints whose function changed: \d+\n((?:  .*\n)*)", report, flags=re.M)
    if not section:
        raise SystemExit(f"FAULT: {arguments.report} has no list of changed endpoints")
    changed = [line.strip() for line in section.group(1).splitlines()]
    found = [endpoint for endpoint in changed if endpoint.rsplit("/", 1)[0] in registers]
    for endpoint in found:
        print(f"FAIL: {endpoint} changed, and its gate of the database keeps the old enable")
    print(f"clock gates: {len(found)} of the {len(registers)} registers compared without their gate changed")
    if found:
        sys.exit(1)


def regroup(arguments):
    before = read(arguments.synthesized)
    after = read(arguments.patched)
    old, old_of = gates(before)
    new, new_of = gates(after)
    before_text = Text(arguments.synthesized, before)
    after_text = Text(arguments.patched, after)
    print(f"clock gates: {len(old)} in the database's netlist, {len(new)} in the patched one")

    # every gate of the patched netlist goes; those of the database come back in its place
    for inst in new:
        after_text.remove(inst)

    # each gate of the database keeps its registers. Where they share one enable in the patched netlist it
    # takes that enable; where they have several, it takes their OR and each register holds by its own
    # enable; where the patched netlist clocks some of them freely, the gate cannot follow, so the bank is
    # compared without it and listed for the check
    same = joined = apart = 0
    ungated = []
    for inst, registers in sorted(old.items()):
        pins = before.instances[inst][1]
        enables = {}
        for register in registers:
            gate = new_of.get(register)
            enables[register] = after.instances[gate][1] if gate else None
        if any(gate is None for gate in enables.values()):
            for register in registers:
                hold(before_text, before, register, pins["GATE"], pins["CLK"])
                if enables[register] is not None:
                    hold(after_text, after, register, enables[register]["GATE"], enables[register]["CLK"])
            before_text.remove(inst)
            ungated.extend(registers)
            apart += 1
            print(f"clock gates: {inst} and its {len(registers)} registers compared without the gate")
            continue
        clocks = {gate["CLK"] for gate in enables.values()}
        if len(clocks) != 1:
            raise SystemExit(f"FAIL: the registers behind {inst} sit behind gates on {len(clocks)} clocks")
        nets = sorted({gate["GATE"] for gate in enables.values()})
        enable = nets[0]
        for net in nets[1:]:
            union = after_text.fresh("enable")
            after_text.add(OR, f"{union}_cell", {"X": union, "A": enable, "B": net})
            enable = union
        clock = after_text.fresh("clock")
        first = next(iter(enables.values()))
        after_text.add(before.instances[inst][0], inst,
                       {"GCLK": clock, "CLK": first["CLK"], "GATE": enable, "SCE": first["SCE"]})
        for register in registers:
            if len(nets) > 1:
                hold(after_text, after, register, enables[register]["GATE"], clock)
            else:
                after_text.repin(register, {"CLK": clock})
        if len(nets) > 1:
            joined += 1
            print(f"clock gates: {inst} takes the OR of {len(nets)} enables of the patched netlist")
        else:
            same += 1

    # a register that the database clocks freely keeps its free clock, with the patched enable in its data
    free = 0
    for register, gate in sorted(new_of.items()):
        if register not in old_of:
            hold(after_text, after, register, after.instances[gate][1]["GATE"], after.instances[gate][1]["CLK"])
            free += 1
    print(f"clock gates: {same} with one enable, {joined} with the OR of several, {apart} compared without the gate, "
          f"{free} registers gated in the patched netlist alone held by logic")

    before_text.write(arguments.out_synthesized)
    after_text.write(arguments.out_patched)
    Path(arguments.ungated).write_text("".join(f"{register}\n" for register in ungated))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pair = commands.add_parser("pair", help="regroup the patched netlist's gates and write both netlists to compare")
    pair.add_argument("synthesized", help="synthesized netlist of the routed database's RTL, whose gates it keeps")
    pair.add_argument("patched", help="synthesized netlist of the patched RTL")
    pair.add_argument("--out-synthesized", required=True, help="the synthesized netlist to write for the comparison")
    pair.add_argument("--out-patched", required=True, help="the patched netlist to write, with the database's gates")
    pair.add_argument("--ungated", required=True, help="list to write of the registers compared without their gate")
    after_cone = commands.add_parser("check", help="read the cone report against the list of ungated registers")
    after_cone.add_argument("report", help="report of the cone comparison")
    after_cone.add_argument("--ungated", required=True, help="list written by pair")
    arguments = parser.parse_args()
    if arguments.command == "check":
        check(arguments)
    else:
        regroup(arguments)


if __name__ == "__main__":
    main()
