import argparse
import os
import re
import sys

import netlist
import scan_chains
import simulation


def scan_flops(modules, top):
    count = 0
    for master, pins in modules[top].instances.values():
        if master.startswith("sg13g2_sdf"):
            count += 1
        elif master in modules:
            count += scan_flops(modules, master)
    return count


def tied_low(module, net):
    if net == "1'b0":
        return True
    driver = module.drivers.get(net)
    return driver is not None and module.instances[driver[0]][0] == "sg13g2_tielo"


def spare_flops(modules, top, path=""):
    """spare flops by instance path, with whether their clock and reset are tied low"""
    found = {}
    module = modules[top]
    for name, (master, pins) in module.instances.items():
        if master.startswith("sg13g2_sdf") and name.startswith("spare_"):
            found[path + name] = tied_low(module, pins.get("CLK")) and tied_low(module, pins.get("RESET_B"))
        elif master in modules:
            found.update(spare_flops(modules, master, f"{path}{name}/"))
    return found


def run(netlists, top, bench, simulator, work):
    try:
        modules = netlist.read(netlists)
        chains = scan_chains.chains(modules, top)
    except (ValueError, KeyError) as error:
        print(f"FAIL: scan trace: {error}")
        return False
    if len(chains) != 6:
        print(f"FAIL: {len(chains)} scan chains, 6 expected")
        return False

    traced = sum(len(flops) for flops, latches, inverted in chains)
    total = scan_flops(modules, top)
    for k, (flops, latches, inverted) in enumerate(chains):
        print(f"chain {k}: {len(flops)} flops, {latches} lockup latches{', inverting' if inverted else ''}")

    # spare flops stay off the chains until a metal change uses one, and then it must join a chain
    on_chains = {flop for flops, latches, inverted in chains for flop in flops}
    spares = {name: tied for name, tied in spare_flops(modules, top).items() if name not in on_chains}
    if spares:
        scopes = {}
        for name in spares:
            scope = name.rsplit("/", 1)[0] if "/" in name else top
            scopes[scope] = scopes.get(scope, 0) + 1
        counts = ", ".join(f"{count} in {scope}" for scope, count in scopes.items())
        print(f"{len(spares)} spare flops off the chains: {counts}")
        loose = sorted(name for name, tied in spares.items() if not tied)
        if loose:
            print(f"FAIL: {len(loose)} spare flops off the chains without their clock and reset tied low: "
                  f"{', '.join(loose[:5])}")
            return False
        print("  clock and reset of each tied low, so each is held in reset and shifts nothing")
    print(f"{traced} of {total - len(spares)} scan flops on the chains{', the spare flops apart' if spares else ''}")
    if traced != total - len(spares):
        print("FAIL: scan flops outside every chain")
        return False

    plusargs = []
    for k, (flops, latches, inverted) in enumerate(chains):
        plusargs += [f"+length{k}={len(flops)}", f"+inverted{k}={inverted}"]
    code, log = simulation.run(netlists, bench, simulator, work, plusargs)
    for line in log.splitlines():
        if re.match(r"(chain \d+: pattern|entry gate|scan shift)", line) or "error" in line.lower():
            print(line)
    if code != 0 or "scan shift: all 6 chains pass" not in log:
        print(f"FAIL: scan shift simulation (exit {code}), log in {work}/simulation.log")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if not args.self_test:
        passed = run(args.netlists, args.top, args.bench, args.simulator, args.work)
        print(f"scan shift {args.top}: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    # bad input: the entry gate's test enable tied low, so an idle partition stays
    # gated in shift; the trace still passes and only the simulation can see it
    os.makedirs(args.work, exist_ok=True)
    partition = args.netlists[-1]
    with open(partition) as handle:
        text = handle.read()
    broken, count = re.subn(r"(sg13g2_slgcp_1 \\u_entry_gate\.u_cell\s*\((?:[^;]*?))\.SCE\([^)]*\)",
                            r"\1.SCE(1'b0)", text)
    if count != 1:
        print("FAIL: self-test: no entry gate to break in the netlist")
        return 1
    broken_path = os.path.join(args.work, "broken_" + os.path.basename(partition))
    with open(broken_path, "w") as handle:
        handle.write(broken)
    netlists = args.netlists[:-1] + [broken_path]
    if run(netlists, args.top, args.bench, args.simulator, os.path.join(args.work, "broken")):
        print("FAIL: self-test: the shift passed with the entry gate closed in shift")
        return 1
    print("self-test: the check fails on a netlist whose entry gate ignores scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
