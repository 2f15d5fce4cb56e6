#!/usr/bin/env python3
"""Clock gates of a patched netlist paired with those of the database's synthesized netlist by the registers
that they clock, so that the cone comparison meets each gate under the name that the routed database gives it."""
import argparse
import re
import sys
from pathlib import Path

import netlist

GATE = re.compile(r"^clockgate\$_\d+$")
MUX = "sg13g2_mux2_1"


def read(path):
    modules = netlist.read([path])
    if len(modules) != 1:
        raise SystemExit(f"{path}: {len(modules)} modules, expected one flat netlist")
    return next(iter(modules.values()))


def banks(module):
    """inferred gates by the sorted registers behind them"""
    found = {}
    for inst, (master, pins) in module.instances.items():
        if not GATE.match(inst):
            continue
        loads = tuple(sorted(load for load, pin in module.readers.get(pins["GCLK"], []) if pin == "CLK"))
        if not loads:
            raise SystemExit(f"{inst} clocks no register")
        found[loads] = inst
    return found


def verilog_name(name, module=None):
    bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if module is not None and bit and bit.group(1) in module.widths:
        return f"{verilog_name(bit.group(1))}[{bit.group(2)}]"
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def block(text, inst):
    """span of an instance's statement in the netlist text"""
    match = re.search(r"^\s*\S+\s+" + re.escape(verilog_name(inst)).replace(r"\ ", r"\s+") + r"\s*\(.*?\);\n",
                      text, flags=re.M | re.S)
    if not match:
        raise SystemExit(f"{inst} not found in the netlist text")
    return match


def repin(statement, pin, net, module):
    pattern = r"(\.\s*" + pin + r"\s*\()[^()]*(\))"
    changed, count = re.subn(pattern, lambda m: m.group(1) + verilog_name(net, module) + m.group(2), statement)
    if count != 1:
        raise SystemExit(f"pin {pin} appears {count} times in: {statement.strip()[:80]}")
    return changed


def check(arguments):
    """the cone comparison must find no changed function at a register whose gate only the database has, since
    the edits would then leave that gate's old enable in place"""
    registers = set(Path(arguments.ungated).read_text().split())
    report = Path(arguments.report).read_text()
    section = re.search(r"^endpoints whose function changed: \d+\n((?:  .*\n)*)", report, flags=re.M)
    if not section:
        raise SystemExit(f"FAULT: {arguments.report} has no list of changed endpoints")
    changed = [line.strip() for line in section.group(1).splitlines()]
    found = [endpoint for endpoint in changed if endpoint.rsplit("/", 1)[0] in registers]
    for endpoint in found:
        print(f"FAIL: {endpoint} changed, and its gate of the database keeps the old enable")
    print(f"clock gates: {len(found)} of the {len(registers)} registers held by logic in the patched netlist changed")
    if found:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pair = commands.add_parser("pair", help="rename the patched netlist's gates and write both netlists to compare")
    pair.add_argument("synthesized", help="synthesized netlist of the routed database's RTL, whose gate names it keeps")
    pair.add_argument("patched", help="synthesized netlist of the patched RTL")
    pair.add_argument("--out-synthesized", required=True, help="the synthesized netlist to write for the comparison")
    pair.add_argument("--out-patched", required=True, help="the patched netlist to write, its gates renamed")
    pair.add_argument("--ungated", required=True, help="list to write of the registers whose gate only the database has")
    after_cone = commands.add_parser("check", help="read the cone report against the list of ungated registers")
    after_cone.add_argument("report", help="report of the cone comparison")
    after_cone.add_argument("--ungated", required=True, help="list written by pair")
    arguments = parser.parse_args()
    if arguments.command == "check":
        check(arguments)
        return

    before = read(arguments.synthesized)
    after = read(arguments.patched)
    old = banks(before)
    new = banks(after)

    # a gate of the patched netlist alone would change the clock tree, which a functional ECO keeps
    added = [new[loads] for loads in new if loads not in old]
    if added:
        for inst in added:
            print(f"FAIL: {inst} of the patched netlist clocks registers that no gate of the database clocks alike")
        sys.exit(1)

    # gates renamed after their partners, through a mark so that no name is taken twice
    names = {new[loads]: old[loads] for loads in new}
    text = Path(arguments.patched).read_text()
    text = re.sub(r"clockgate\$_(\d+)\b", lambda m: names.get(m.group(0), m.group(0)).replace("$_", "$#"), text)
    text = text.replace("clockgate$#", "clockgate$_")
    Path(arguments.out_patched).write_text(text)
    renamed = sum(1 for name, partner in names.items() if name != partner)
    print(f"clock gates: {len(old)} in the database's netlist, {len(new)} in the patched one, {renamed} renamed")

    # a bank that only the database gates is held by logic in the patched netlist, on the gate's own clock. For
    # the comparison its registers take that clock and a multiplexer on the gate's enable, which gives them
    # the function of the gated bank
    text = Path(arguments.synthesized).read_text()
    ungated = []
    wires = []
    cells = []
    for loads, inst in sorted(old.items(), key=lambda item: item[1]):
        if loads in new:
            continue
        _, pins = before.instances[inst]
        for register in loads:
            patched_clock = after.instances.get(register, (None, {}))[1].get("CLK")
            if patched_clock is None or after.drivers.get(patched_clock) != before.drivers.get(pins["CLK"]):
                raise SystemExit(f"FAIL: {register} behind {inst} is not clocked alike by the patched netlist")
        match = block(text, inst)
        text = text[:match.start()] + text[match.end():]
        for register in loads:
            _, register_pins = before.instances[register]
            held = f"eco_hold_{len(ungated)}"
            match = block(text, register)
            statement = repin(repin(match.group(0), "CLK", pins["CLK"], before), "D", held, before)
            text = text[:match.start()] + statement + text[match.end():]
            wires.append(f"  wire {held};\n")
            connections = {"X": held, "A0": register_pins["Q"], "A1": register_pins["D"], "S": pins["GATE"]}
            cells.append(f"  {MUX} {held}_cell (\n" + ",\n".join(
                f"    .{pin}({verilog_name(net, before)})" for pin, net in connections.items()) + "\n  );\n")
            ungated.append(register)
        print(f"clock gates: {inst} clocks {len(loads)} registers that the patched netlist holds by logic")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(wires) + "".join(cells) + text[end:]
    Path(arguments.out_synthesized).write_text(text)
    Path(arguments.ungated).write_text("".join(f"{register}\n" for register in ungated))


if __name__ == "__main__":
    main()
