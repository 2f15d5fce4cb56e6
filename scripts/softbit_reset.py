import argparse
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import simulation

BENCH = "tb/units/softbit_buffer_reset_tb.sv"
BUFFER = "rtl/top/softbit_buffer.sv"
SOURCES = [
    "rtl/lib/bit_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/top/value_handshake.sv",
    BUFFER,
]

# each reset alone and both together, with a decoder that keeps up and one that leaves a backlog
SWEEPS = [(resets, profile) for resets in ("core", "dec", "both") for profile in ("steady", "backlog")]

# bad inputs: copies of the buffer that break one rule of a clear each, and the sweep that must see it
MUTANTS = [
    ("clear_at_once", "core", "steady", [
        ("assign clear_now = clear_pending && at_boundary;",
         "assign clear_now = clear_pending;")]),
    ("drop_uncounted", "dec", "steady", [
        ("drop_event <= 1'b1;",
         "drop_event <= 1'b0;")]),
    ("read_not_cleared", "core", "steady", [
        ("end else if (clear_now) begin\n      read_ptr <= '0;",
         "end else if (clear_now) begin\n      read_ptr <= read_ptr;")]),
    ("commit_kept", "dec", "steady", [
        ("if (!link_ok) begin\n        commit_ptr <= '0;",
         "if (!link_ok) begin\n        commit_ptr <= commit_ptr;")]),
    ("backlog_read_out", "core", "backlog", [
        ("assign clear_now = clear_pending && at_boundary;",
         "assign clear_now = clear_pending && at_boundary && (read_ptr == write_limit);"),
        ("assign fetch_allowed = !(at_boundary && (clear_pending || !read_link));",
         "assign fetch_allowed = !(at_boundary && !read_link);")]),
]


def sweep(sources, simulator, work, resets, profile, plusargs=()):
    name = f"{resets}_{profile}"
    code, log = simulation.run(sources, BENCH, simulator, os.path.join(work, name),
                               [f"+sweep={resets}", f"+profile={profile}"] + list(plusargs))
    lines = [line for line in log.splitlines() if re.match(r"(sweep |error at )", line)]
    steps = re.search(rf"^sweep {resets} {profile}: (\d+) reset steps,", log, re.M)
    steps = int(steps.group(1)) if steps else 0
    passed = code == 0 and steps > 0 and re.search(r"^SWEEP PASS$", log, re.M) is not None \
        and re.search(rf"^sweep {resets} {profile}: 0 errors$", log, re.M) is not None
    failed = re.search(r"^SWEEP FAIL$", log, re.M) is not None
    return name, passed, failed, lines, steps


def run(simulator, work, jobs):
    start = time.time()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: sweep(SOURCES, simulator, work, *item), SWEEPS))
    steps = 0
    status = True
    for name, passed, failed, lines, count in results:
        for line in lines:
            print(line)
        steps += count
        if not passed:
            print(f"FAIL: sweep {name}, log in {work}/{name}/simulation.log")
            status = False
    print(f"{steps} reset steps in {len(SWEEPS)} sweeps, {time.time() - start:.0f} s")
    return status


def self_test(simulator, work, jobs):
    with open(BUFFER) as handle:
        text = handle.read()
    runs = []
    for name, resets, profile, edits in MUTANTS:
        broken = text
        for original, replacement in edits:
            if broken.count(original) != 1:
                print(f"FAIL: self-test: no single place for mutant {name} in {BUFFER}")
                return False
            broken = broken.replace(original, replacement)
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(BUFFER))
        with open(copy, "w") as handle:
            handle.write(broken)
        sources = [copy if path == BUFFER else path for path in SOURCES]
        runs.append((name, resets, profile, sources, folder))

    def attempt(item):
        name, resets, profile, sources, folder = item
        return name, sweep(sources, simulator, folder, resets, profile, ["+error_limit=1"])

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(attempt, runs))
    status = True
    for name, (sweep_name, passed, failed, lines, count) in results:
        first = next((line for line in lines if line.startswith("error at ")), None)
        if passed or not failed or first is None:
            print(f"FAIL: self-test: sweep {sweep_name} did not fail on mutant {name}")
            status = False
        else:
            print(f"self-test: sweep {sweep_name} fails on mutant {name}: {first}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        passed = self_test(args.simulator, args.work, args.jobs)
        print(f"soft-bit reset sweep self-test: {'PASS' if passed else 'FAIL'}")
    else:
        passed = run(args.simulator, args.work, args.jobs)
        print(f"soft-bit reset sweep: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
