import argparse
import sys

import netlist

PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")


def trace(modules, module, output, path=""):
    """walk back from an output net to a scan input port; flops in shift order"""
    flops = []
    latches = 0
    inversions = 0
    net = output
    visited = set()
    while True:
        if net in visited:
            raise ValueError(f"{path}{net} closes a loop")
        visited.add(net)
        if module.ports.get(net) == "input":
            return net, flops, latches, inversions
        if net not in module.drivers:
            raise ValueError(f"{path}{net} has no driver")
        instance, pin = module.drivers[net]
        master, pins = module.instances[instance]
        if master.startswith("sg13g2_sdf"):
            flops.append(path + instance)
            net = pins["SCD"]
        elif master.startswith("sg13g2_dllrq"):
            latches += 1
            net = pins["D"]
        elif master.startswith(PASS_THROUGH):
            net = pins["A"]
        elif master.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins["A"]
        elif master in modules:
            if not pin.startswith("scan_out["):
                raise ValueError(f"{path}{net} comes from {instance}.{pin}, not a scan output")
            inner = modules[master]
            index = pin[pin.index("["):]
            port, inner_flops, inner_latches, inner_inversions = trace(modules, inner, pin, f"{path}{instance}/")
            if port != f"scan_in{index}":
                raise ValueError(f"{path}{instance}: {pin} leads back to {port}")
            flops.extend(inner_flops)
            latches += inner_latches
            inversions += inner_inversions
            net = pins[port]
        else:
            raise ValueError(f"{path}{net} is driven by {master} {instance}.{pin}, which no chain passes")


def chains(modules, top):
    module = modules[top]
    found = []
    for k in range(len([p for p in module.ports if p.startswith("scan_out[")])):
        port, flops, latches, inversions = trace(modules, module, f"scan_out[{k}]")
        if port != f"scan_in[{k}]":
            raise ValueError(f"scan_out[{k}] leads back to {port}")
        flops.reverse()
        found.append((flops, latches, inversions % 2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        found = chains(netlist.read(args.netlists), args.top)
    except (ValueError, KeyError) as error:
        print(f"FAIL: scan trace: {error}")
        return 1
    if not found:
        print("FAIL: scan trace: no scan_out ports")
        return 1
    for k, (flops, latches, inverted) in enumerate(found):
        print(f"chain {k}: {len(flops)} flops, {latches} lockup latches, {'inverting' if inverted else 'not inverting'}")
    print("lengths " + ",".join(str(len(chain[0])) for chain in found))
    print("inverted " + ",".join(str(chain[2]) for chain in found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
