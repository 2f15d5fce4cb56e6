import argparse
import json
import os
import re
import subprocess
import sys

import netlist
import saif_pins
import simulation

LIMIT = 0.15

# the lanes run for a while before the full-load window opens
SETTLE_NS = 10000


def simulate(files, activity, work, name, test, saif="", start_ns=0):
    result = subprocess.run([activity, files, "nolana_ulrx_tb", "power_window", saif, "nolana_ulrx_tb.dut",
                             str(start_ns * 1000), f"+test={test}", "+period_ns=8.680"],
                            capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(log)
    if result.returncode != 0 or "BENCH PASS" not in log:
        raise ValueError(f"bench run {name} did not pass (exit {result.returncode}), log in {work}/{name}.log")
    return {key: int(value) for key, value in re.findall(r"^FIGURE (\w+) (\d+)", log, re.M)}


def file_list(work, name, sources):
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    path = os.path.join(work, f"{name}.f")
    with open(path, "w") as handle:
        for model in simulation.CELL_MODELS:
            handle.write(os.path.join(library, model) + "\n")
        for source in sources + ["tb/nolana_ulrx_tb.sv", "tb/scan/power_window.sv"]:
            handle.write(os.path.abspath(source) + "\n")
    return path


def standard_cell_power(report):
    """total less the macros, in W, from a power report"""
    with open(report) as handle:
        text = handle.read()
    groups = dict(re.findall(r"^(Total|Macro|Pad)\s+(?:\S+\s+){3}(\S+)", text, re.M))
    if set(groups) != {"Total", "Macro", "Pad"}:
        raise ValueError(f"{report}: no power groups")
    return float(groups["Total"]) - float(groups["Macro"]) - float(groups["Pad"])


def spare_toggles(pins):
    """spare cells in an activity file by pin, and the toggles on their pins"""
    with open(pins) as handle:
        text = handle.read()
    cells = 0
    toggles = 0
    for match in re.finditer(r"^\(INSTANCE spare_\d+_\w+\n\(NET\n(.*?)^\)\n\)", text, re.M | re.S):
        cells += 1
        toggles += sum(int(count) for count in re.findall(r"\(TC (\d+)\)", match.group(1)))
    return cells, toggles


def judge(idle_report, full_report):
    idle = standard_cell_power(idle_report)
    full = standard_cell_power(full_report)
    ratio = idle / full
    print(f"standard cells: idle {1000 * idle:.2f} mW, full load {1000 * full:.2f} mW, "
          f"ratio {100 * ratio:.1f}% (limit {100 * LIMIT:.0f}%)")
    return ratio <= LIMIT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the top's netlist, then the partition's")
    parser.add_argument("--activity", required=True, help="bench runner that writes activity")
    parser.add_argument("--layout", required=True, help="the tool that runs scripts/power.tcl")
    parser.add_argument("--libs", required=True, help="typical Liberty views")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    idle_report = os.path.join(args.work, "idle_power.rpt")
    full_report = os.path.join(args.work, "workload_power.rpt")

    if args.self_test:
        # bad inputs: the two windows swapped, and a report cut before its totals
        cut_report = os.path.join(args.work, "cut_power.rpt")
        try:
            with open(full_report) as handle:
                text = handle.read()
            with open(cut_report, "w") as handle:
                handle.write(text[: text.index("Macro")])
            swapped = judge(full_report, idle_report)
        except (OSError, ValueError) as error:
            print(f"FAIL: self-test needs the check's own reports first: {error}")
            return 1
        try:
            judge(idle_report, cut_report)
            cut_read = True
        except ValueError as error:
            print(error)
            cut_read = False
        if swapped or cut_read:
            print("FAIL: self-test: swapped windows or a cut report passed")
            return 1
        print("self-test: the check fails with the windows swapped and on a cut report")
        return 0

    try:
        # window times from the RTL, which runs cycle for cycle as the netlist does
        with open("designs/nolana_ulrx.json") as handle:
            rtl = json.load(handle)["files"]
        rtl_files = file_list(args.work, "rtl", rtl)
        full_times = simulate(rtl_files, args.activity, args.work, "rtl_workload", "workload")
        idle_times = simulate(rtl_files, args.activity, args.work, "rtl_idle", "idle")
        full_start = full_times["stream_start_ns"] + SETTLE_NS
        idle_start = idle_times["idle_start_ns"]
        print(f"full-load window from {full_start} ns, idle window from {idle_start} ns "
              f"(idle ends at {idle_times['idle_end_ns']} ns, a few us before the run)")

        modules = netlist.read(args.netlists)
        scopes = {"": "nolana_ulrx", **{f"u_carrier{k}": "carrier_rx" for k in range(4)}}
        netlist_files = file_list(args.work, "netlist", args.netlists)
        for name, test, start, report in (("workload", "workload", full_start, full_report),
                                          ("idle", "idle", idle_start, idle_report)):
            saif = os.path.join(args.work, f"{name}.saif")
            simulate(netlist_files, args.activity, args.work, name, test, saif, start)
            pins = os.path.join(args.work, f"{name}_pins.saif")
            nets, cells = saif_pins.convert(saif, pins, modules, scopes)
            environment = dict(os.environ, POWER_LIBS=args.libs, POWER_NETLISTS=" ".join(args.netlists[::-1]),
                               POWER_TOP="nolana_ulrx", POWER_SDC=args.sdc, POWER_SCOPE="nolana_ulrx_tb/dut",
                               POWER_SAIF=pins)
            with open(report, "w") as handle:
                result = subprocess.run([args.layout, "-exit", "scripts/power.tcl"], stdout=handle,
                                        stderr=subprocess.STDOUT, env=environment)
            if result.returncode != 0:
                raise ValueError(f"power analysis of {name} failed, see {report}")
            with open(report) as handle:
                annotated = re.search(r"Annotated (\d+) pin activities", handle.read())
            print(f"{name}: {nets} nets on {cells} cells, {annotated.group(1) if annotated else 'no'} pin activities")
            spares, toggles = spare_toggles(pins)
            if spares:
                print(f"{name}: {spares} spare cells, {toggles} toggles on their pins")
            if not annotated or int(annotated.group(1)) < cells:
                raise ValueError(f"{name}: activity did not reach the cells")
        passed = judge(idle_report, full_report)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: idle power: {error}")
        return 1
    print(f"idle power: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
