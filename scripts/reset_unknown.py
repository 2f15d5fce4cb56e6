import argparse
import json
import re
import sys

import simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the level's design file, which lists its sources")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    sources = design["files"]

    # bad input: core_rst_n never asserted, so the core domain starts and stays at X
    plusargs = ["+skip_reset=core_rst_n"] if args.self_test else []
    code, log = simulation.run(sources, args.bench, args.simulator, args.work, plusargs)
    for line in log.splitlines():
        if re.match(r"(window|unknown|reset)", line) or "error" in line.lower():
            print(line)
    passed = code == 0 and re.search(r"^reset: no control output unknown in [1-9]", log, re.M)

    if args.self_test:
        if passed:
            print(f"FAIL: self-test: {design['top']} passed with core_rst_n never asserted")
            return 1
        print(f"self-test: the check fails on {design['top']} with core_rst_n never asserted")
        return 0
    print(f"reset unknown outputs {design['top']}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
