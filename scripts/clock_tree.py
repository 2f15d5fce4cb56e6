import argparse
import os
import sys

PARTITION_SKEW = 0.6
PARTITION_INSERTION = 2.7
BLOCK_SKEW = 0.8
BLOCK_INSERTION = 5.1

# the tree's leaves take 8 sinks; a net with more than 64 has no tree below it
TREE_FANOUT = 64


def read(path):
    tree = None
    sinks = {"register": {}, "sram": {}, "partition": {}, "spare": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["tree"] and len(words) == 3:
                tree = (int(words[1]), int(words[2]))
            elif words[:1] == ["spare"] and len(words) == 2:
                sinks["spare"][words[1]] = None
            elif len(words) == 3 and words[0] in sinks:
                sinks[words[0]][words[1]] = float(words[2])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if tree is None:
        raise ValueError(f"{path}: no clock network line")
    if not sinks["register"]:
        raise ValueError(f"{path}: no register clock pins")
    return tree, sinks


def tree_built(name, tree):
    buffers, fanout = tree
    print(f"{name}: {buffers} buffers and inverters on the clock network, largest fanout {fanout}")
    if buffers == 0 or fanout > TREE_FANOUT:
        print(f"{name}: no clock tree")
        return False
    return True


def spread(name, arrivals, skew_limit, insertion_limit):
    low = min(arrivals.values())
    high = max(arrivals.values())
    late = max(arrivals, key=arrivals.get)
    early = min(arrivals, key=arrivals.get)
    passed = high - low <= skew_limit and high <= insertion_limit
    print(f"{name}: {len(arrivals)} register clock pins, insertion {low:.3f} to {high:.3f} ns "
          f"(limit {insertion_limit}), skew {high - low:.3f} ns (limit {skew_limit}){'' if passed else ' OVER'}")
    print(f"  earliest {early}, latest {late}")
    return passed


def srams(name, sinks, registers):
    mean = sum(registers.values()) / len(registers)
    for pin, arrival in sorted(sinks["sram"].items()):
        print(f"  {name} SRAM {pin}: {arrival:.3f} ns, {mean - arrival:+.3f} ns advance on the register mean")


def spares(name, sinks):
    if sinks["spare"]:
        print(f"{name}: {len(sinks['spare'])} spare flops with their clock tied low, not sinks of the tree")


def judge(partition_path, top_path):
    tree, sinks = read(partition_path)
    passed = tree_built("carrier_rx", tree)
    passed &= spread("carrier_rx", sinks["register"], PARTITION_SKEW, PARTITION_INSERTION)
    spares("carrier_rx", sinks)
    srams("carrier_rx", sinks, sinks["register"])
    if not top_path:
        return passed

    # the block: each partition's registers behind the arrival at its clock pin
    top_tree, top_sinks = read(top_path)
    passed &= tree_built("nolana_ulrx", top_tree)
    if len(top_sinks["partition"]) != 4:
        print(f"nolana_ulrx: {len(top_sinks['partition'])} partition clock pins, 4 expected")
        return False
    block = dict(top_sinks["register"])
    for pin, offset in top_sinks["partition"].items():
        instance = pin.rsplit("/", 1)[0]
        print(f"  {instance}: clock pin at {offset:.3f} ns")
        for register, arrival in sinks["register"].items():
            block[f"{instance}/{register}"] = offset + arrival
    passed &= spread("nolana_ulrx", block, BLOCK_SKEW, BLOCK_INSERTION)
    spares("nolana_ulrx", top_sinks)
    srams("nolana_ulrx", top_sinks, block)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", help="arrivals in the partition")
    parser.add_argument("--top", help="arrivals in the top, with the partitions' clock pins")
    parser.add_argument("--work", help="folder for the self-test's inputs")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if not args.self_test:
        try:
            passed = judge(args.partition, args.top)
        except (OSError, ValueError) as error:
            print(f"FAIL: clock tree: {error}")
            return 1
        print(f"clock skew and insertion: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    # bad inputs: the given arrivals, a tree whose registers spread 0.7 ns, and a
    # file cut short; a tree that spreads 0.5 ns must pass, so the judge is seen
    # to pass as well as to fail
    os.makedirs(args.work, exist_ok=True)
    tree, sinks = read(args.partition)
    registers = sorted(sinks["register"])

    def write(name, tree_line, width):
        path = os.path.join(args.work, name)
        with open(path, "w") as handle:
            handle.write(tree_line + "\n")
            for i, pin in enumerate(registers):
                handle.write(f"register {pin} {1.8 + width * i / (len(registers) - 1):.4f}\n")
        return path

    cases = [
        ("given arrivals", args.partition, False),
        ("spread 0.7 ns", write("wide.txt", "tree 900 8", 0.7), False),
        ("spread 0.5 ns", write("narrow.txt", "tree 900 8", 0.5), True),
    ]
    cut = os.path.join(args.work, "cut.txt")
    with open(cut, "w") as handle:
        handle.write("register x 1.0\nregister y\n")
    cases.append(("cut file", cut, False))

    failures = 0
    for name, path, expected in cases:
        try:
            passed = judge(path, None)
        except ValueError as error:
            print(error)
            passed = False
        print(f"self-test {name}: {'passes' if passed else 'fails'}")
        failures += passed != expected
    if failures:
        print(f"FAIL: self-test: {failures} cases judged wrongly")
        return 1
    print("self-test: the check fails with no tree, over the skew limit and on a cut file, and passes within it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
