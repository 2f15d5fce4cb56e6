#!/usr/bin/env python3
"""Copy a SPEF file with a grounded capacitance added at the driver of each listed net."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    parser.add_argument("--cap", type=float, required=True, help="added capacitance in pF")
    args = parser.parse_args()

    wanted = set(line.split()[0] for line in open(args.nets) if line.strip())
    names = {}
    found = set()
    with open(args.spef) as source, open(args.out, "w") as out:
        lines = iter(source)
        for line in lines:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit(f"FAULT: capacitance unit {line.strip()}, not 1 PF")
            if line.startswith("*") and len(line.split()) == 2 and line[1].isdigit() and not names.get("done"):
                key, name = line.split()
                names[key] = name.replace("\\", "")
            if not line.startswith("*D_NET"):
                out.write(line)
                continue
            names["done"] = True
            _, key, total = line.split()
            name = names.get(key, key)
            block = [line]
            for line in lines:
                block.append(line)
                if line.startswith("*END"):
                    break
            if name not in wanted:
                out.writelines(block)
                continue
            driver = None
            for entry in block:
                fields = entry.split()
                if len(fields) >= 3 and fields[0] == "*I" and fields[2] == "O":
                    driver = fields[1]
            if driver is None:
                sys.exit(f"FAULT: net {name} has no driver in the SPEF")
            block[0] = f"*D_NET {key} {float(total) + args.cap:.6g}\n"
            start = block.index("*CAP\n")
            for index in range(start + 1, len(block)):
                fields = block[index].split()
                if len(fields) == 3 and fields[1] == driver:
                    block[index] = f"{fields[0]} {driver} {float(fields[2]) + args.cap:.6g}\n"
                    break
            else:
                sys.exit(f"FAULT: net {name} has no ground capacitance at its driver {driver}")
            found.add(name)
            out.writelines(block)
    missing = wanted - found
    if missing:
        sys.exit(f"FAULT: {len(missing)} nets not in the SPEF, e.g. {sorted(missing)[0]}")
    print(f"spare load: {args.cap * 1000:.1f} fF added at the driver of {len(found)} nets")


if __name__ == "__main__":
    main()
