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


# sets of registers, each with a limit of its own

def read_set(name, limit, path):
    try:
        limit = float(limit)
    except ValueError:
        raise ValueError(f"set {name}: limit {limit} is not a number") from None
    if limit <= 0:
        raise ValueError(f"set {name}: limit {limit} ns is not positive")
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ValueError(f"set {name}: {path} cannot be read: {error}") from None
    pins = list(dict.fromkeys(line.strip() for line in lines if line.strip()))
    if not pins:
        raise ValueError(f"set {name}: no registers listed in {path}")
    return name, limit, pins


def compare_sets(set_args, corners):
    try:
        sets = [read_set(*entry) for entry in set_args]
        arrivals = [(name, read_arrivals(old_path), read_arrivals(new_path)) for name, old_path, new_path in corners]
    except (OSError, ValueError) as error:
        return [str(error)]
    names = [name for name, _, _ in sets]
    faults = [f"set {name} is given twice" for name in sorted(set(names)) if names.count(name) > 1]
    owner = {}
    for name, _, pins in sets:
        for pin in pins:
            if owner.setdefault(pin, name) != name:
                faults.append(f"{pin} is in both set {owner[pin]} and set {name}")
    for corner, old, new in arrivals:
        for name, limit, pins in sets:
            worst = (0.0, None)
            over = 0
            for pin in pins:
                if pin not in old or pin not in new:
                    faults.append(f"{corner}, {name}: {pin} has no arrival in {'the start' if pin not in old else 'the result'}")
                    continue
                shift = new[pin] - old[pin]
                if worst[1] is None or abs(shift) > abs(worst[0]):
                    worst = (shift, pin)
                if abs(shift) > limit:
                    over += 1
            room = limit - abs(worst[0])
            print(f"{corner}, {name}: worst shift {worst[0] * 1000:+.1f} ps at {worst[1]}, {over} of {len(pins)} "
                  f"registers over {limit * 1000:g} ps, room left {room * 1000:.1f} ps")
            if over:
                faults.append(f"{corner}, {name}: {over} registers moved more than {limit * 1000:g} ps")
    return faults


def arrival_lines(start, pin, shift=None):
    """the start's lines with one register moved by shift ns, or left out"""
    lines = []
    found = False
    for line in pathlib.Path(start).read_text().splitlines():
        fields = line.split()
        if not found and fields[:2] == ["register", pin]:
            found = True
            if shift is None:
                continue
            line = f"register {pin} {float(fields[2]) + shift}"
        lines.append(line + "\n")
    if not found:
        raise ValueError(f"{start}: no register {pin} to change")
    return "".join(lines)


def self_test_sets(set_args, corners, work):
    corner, start, _ = corners[0]
    sets = [read_set(*entry) for entry in set_args]
    cases = []

    # each set's first register just past its limit, and just inside it
    for name, limit, pins in sets:
        for step, expected in ((0.001, "fails"), (-0.001, "passes")):
            path = work / f"{name}_{'over' if step > 0 else 'inside'}.txt"
            path.write_text(arrival_lines(start, pins[0], limit + step))
            cases.append((f"a {name} register shifted {(limit + step) * 1000:g} ps", set_args, path, expected))

    path = work / "missing.txt"
    path.write_text(arrival_lines(start, sets[0][2][0]))
    cases.append((f"a {sets[0][0]} register left out of the result", set_args, path, "fails"))

    if len(sets) > 1:
        both = work / f"{sets[0][0]}_and_one_more.txt"
        both.write_text("\n".join(sets[0][2] + [sets[1][2][0]]) + "\n")
        overlap = [(set_args[0][0], set_args[0][1], str(both))] + set_args[1:]
        cases.append((f"a {sets[1][0]} register listed in {sets[0][0]} as well", overlap, start, "fails"))

    empty = work / "empty.txt"
    empty.write_text("")
    cases.append((f"an empty {sets[-1][0]} file", set_args[:-1] + [(set_args[-1][0], set_args[-1][1], str(empty))],
                  start, "fails"))

    cases.append(("the start against itself", set_args, start, "passes"))

    status = 0
    for label, case_sets, result, expected in cases:
        faults = compare_sets(case_sets, [(corner, start, str(result))])
        outcome = "fails" if faults else "passes"
        detail = f" ({faults[0]})" if faults else ""
        print(f"self-test, {label}: {outcome}{detail}{'' if outcome == expected else ', NOT AS EXPECTED'}")
        if outcome != expected:
            status = 1
    print("port window self-test: " + ("FAIL" if status else "PASS"))
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", help="clock pins of the registers on port paths, one a line")
    parser.add_argument("--limit", type=float, help="ns, for --ports")
    parser.add_argument("--set", nargs=3, action="append", metavar=("NAME", "LIMIT", "FILE"),
                        help="a set of clock pins, one a line, with its limit in ns; in place of --ports and --limit")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "START", "RESULT"))
    parser.add_argument("--self-test", metavar="DIR")
    args = parser.parse_args()

    if args.set:
        if args.ports or args.limit is not None:
            parser.error("--set replaces --ports and --limit")
        set_args = [tuple(entry) for entry in args.set]
        if args.self_test:
            work = pathlib.Path(args.self_test)
            work.mkdir(parents=True, exist_ok=True)
            try:
                sys.exit(self_test_sets(set_args, args.corner, work))
            except (OSError, ValueError) as error:
                sys.exit(f"FAIL: port window self-test: {error}")
        faults = compare_sets(set_args, args.corner)
        for fault in faults:
            print(f"fault: {fault}")
        print("port window: " + ("FAIL" if faults else "PASS"))
        sys.exit(1 if faults else 0)
    if not args.ports or args.limit is None:
        parser.error("either --ports and --limit, or --set")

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
