#!/usr/bin/env python3
"""Clock arrival at the partition's registers on port paths, one layout against another, by corner."""
import argparse
import pathlib
import sys


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] in ("tree", "spare", "partition", "sram"):
            continue
        if fields[0] != "register" or len(fields) != 3:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        try:
            arrivals[fields[1]] = float(fields[2])
        except ValueError:
            raise ValueError(f"{path}:{number}: arrival is not a number: {line}") from None
    if not arrivals:
        raise ValueError(f"{path}: no register arrivals")
    return arrivals


def compare(ports, corners, limit):
    faults = []
    for name, old_path, new_path in corners:
        old = read_arrivals(old_path)
        new = read_arrivals(new_path)
        worst = (0.0, None)
        over = 0
        for pin in ports:
            if pin not in old or pin not in new:
                faults.append(f"{name}: {pin} has no arrival in {'the start' if pin not in old else 'the result'}")
                continue
            shift = new[pin] - old[pin]
            if abs(shift) > abs(worst[0]):
                worst = (shift, pin)
            if abs(shift) > limit:
                over += 1
        print(f"{name}: worst shift {worst[0] * 1000:+.1f} ps at {worst[1]}, {over} of {len(ports)} registers over {limit * 1000:.0f} ps")
        if over:
            faults.append(f"{name}: {over} registers on port paths moved more than {limit * 1000:.0f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="clock pins of the registers on port paths, one a line")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "START", "RESULT"))
    parser.add_argument("--limit", type=float, required=True, help="ns")
    parser.add_argument("--self-test", metavar="DIR")
    args = parser.parse_args()

    ports = [line.strip() for line in open(args.ports) if line.strip()]
    if not ports:
        sys.exit("FAIL: no registers on port paths listed")

    if args.self_test:
        work = pathlib.Path(args.self_test)
        work.mkdir(parents=True, exist_ok=True)
        name, start, _ = args.corner[0]
        lines = pathlib.Path(start).read_text().splitlines()
        shifted = work / "shifted.txt"
        missing = work / "missing.txt"
        moved = False
        with open(shifted, "w") as out_shifted, open(missing, "w") as out_missing:
            for line in lines:
                fields = line.split()
                if not moved and fields and fields[0] == "register" and fields[1] == ports[0]:
                    out_shifted.write(f"register {fields[1]} {float(fields[2]) + args.limit + 0.005}\n")
                    moved = True
                    continue
                out_shifted.write(line + "\n")
                out_missing.write(line + "\n")
        status = 0
        for label, path in (("a register shifted past the limit", shifted), ("a register left out", missing)):
            faults = compare(ports, [(name, start, path)], args.limit)
            print(f"self-test, {label}: {'fails' if faults else 'PASSES'}")
            status |= not faults
        faults = compare(ports, [(name, start, start)], args.limit)
        print(f"self-test, the start against itself: {'FAILS' if faults else 'passes'}")
        status |= bool(faults)
        print("port window self-test: " + ("FAIL" if status else "PASS"))
        sys.exit(status)

    try:
        faults = compare(ports, args.corner, args.limit)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {error}")
    for fault in faults:
        print(f"fault: {fault}")
    print("port window: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
