import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
RESET_PORT = "core_rst_n"

# setup at the slow corner, hold at both, in both modes
SESSIONS = [("slow", "func", ["setup", "hold"]), ("slow", "shift", ["setup", "hold"]),
            ("fast", "func", ["hold"]), ("fast", "shift", ["hold"])]

# the platform's extraction rules are nominal, and the kit's maximum and minimum rule sets give 1.115 and
# 0.884 times the capacitance of its nominal set on the routed partition, so each corner scales capacitance
# by that much and keeps the nominal resistance
CAPACITANCE_SCALE = {"slow": 1.115, "fast": 0.884}

# no legal net of these cells comes near this load, so a larger one is a fault of units or extraction
LARGEST_NET_PF = 10.0

SHOWN_PATHS = 3
SHOWN_HOLD_MISSES = 20


def layout(command, work, name, variables):
    env = dict(os.environ, FLAT_OUT=os.path.join(work, f"{name}.txt"), **variables)
    if os.path.exists(env["FLAT_OUT"]):
        os.remove(env["FLAT_OUT"])
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run([command, "-exit", SCRIPT], env=env, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        log_text = handle.read()
    try:
        with open(env["FLAT_OUT"]) as handle:
            text = handle.read()
    except OSError:
        text = ""
    if result.returncode != 0 or not text.endswith("done\n"):
        raise ValueError(f"{name}: the layout tool stopped (exit {result.returncode}), log in {log_path}")
    return text, log_text


def prepare(args, work, level, database, rules):
    """the level's netlist, and its parasitics scaled for each corner"""
    if not os.path.isfile(database):
        raise ValueError(f"no database {database}")
    nominal = os.path.join(work, f"{level}.spef")
    text, _ = layout(args.layout, work, level, {"FLAT_DB": database, "FLAT_RULES": rules, "FLAT_LIBS": args.slow_libs,
                                               "FLAT_NETLIST": os.path.join(work, f"{level}.v"),
                                               "FLAT_SPEF": nominal})
    with open(nominal) as handle:
        spef = handle.read()
    if "*C_UNIT 1 PF" not in spef[:2000]:
        raise ValueError(f"{nominal}: no capacitance unit of 1 PF")
    largest = max((float(value) for value in re.findall(r"^\*D_NET \S+ (\S+)", spef, re.M)), default=None)
    if largest is None or largest > LARGEST_NET_PF:
        raise ValueError(f"{nominal}: largest net {largest} pF, against at most {LARGEST_NET_PF}")
    # the scale goes into the file's capacitance unit, which the timer applies to every value
    for corner, scale in CAPACITANCE_SCALE.items():
        with open(os.path.join(work, f"{level}_{corner}.spef"), "w") as handle:
            handle.write(spef.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
    return text.splitlines()[0]


def run_session(args, work, corner, mode, checks, skip="", constraints=None):
    name = f"{corner}_{mode}"
    text, log_text = layout(args.layout, work, name, {
        "FLAT_LIBS": args.slow_libs if corner == "slow" else args.fast_libs,
        "FLAT_CARRIER_NETLIST": os.path.join(work, "carrier_rx.v"),
        "FLAT_TOP_NETLIST": os.path.join(work, "nolana_ulrx.v"),
        "FLAT_CARRIER_SPEF": os.path.join(work, f"carrier_rx_{corner}.spef"),
        "FLAT_TOP_SPEF": os.path.join(work, f"nolana_ulrx_{corner}.spef"),
        "FLAT_SDC": constraints or os.path.join(args.constraints, f"{mode}.sdc"),
        "FLAT_CHECKS": " ".join(checks), "FLAT_SKIP_PATHS": skip, "FLAT_RESET": RESET_PORT})
    with open(os.path.join(work, f"{name}.txt.constraints")) as handle:
        constraints = handle.read()
    return parse(name, text, log_text, constraints, checks)


def scope(pin, partitions):
    head = pin.split("/")[0]
    return head if "/" in pin and head in partitions else "top"


def without_spares(constraints, spares):
    """the constraint check's report less the spare flops in its list of unclocked register pins"""
    blocks = []
    for line in constraints.splitlines():
        if line[:1].isspace() and blocks:
            blocks[-1].append(line)
        elif line.strip():
            blocks.append([line])
    kept = []
    for block in blocks:
        if re.search(r"unclocked register/latch pins?\.", block[0]):
            pins = [line for line in block[1:] if line.strip() not in spares]
            if not pins:
                continue
            block = block[:1] + pins
        kept.extend(block)
    return "\n".join(kept)


def parse(name, text, log_text, constraints, checks):
    session = {"name": name, "faults": [], "slack": {}, "misses": {}, "paths": [], "unannotated": {}, "scope": {},
               "spares": set(), "removal": {}, "reset_pins": {}, "reset_from": []}
    faults = session["faults"]
    for line in text.splitlines():
        words = line.split() or [""]
        if words[0] == "linked":
            if words[1] != "1":
                faults.append("a cell of the netlists is in no Liberty view")
        elif words[0] == "partitions":
            session["partitions"] = words[1:]
        elif words[0] == "unannotated":
            where = scope(words[1], session.get("partitions", []))
            session["unannotated"][where] = session["unannotated"].get(where, 0) + 1
        elif words[0] == "unloaded":
            session["unloaded"] = int(words[1])
        elif words[0] == "sdc_error":
            faults.append(f"constraints: {line[10:]}")
        elif words[0] == "slack":
            session["slack"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "misses":
            session["misses"][words[1]] = int(words[2])
        elif words[0] == "scope":
            session["scope"].setdefault(words[1], {})[words[2]] = float(words[3])
        elif words[0] == "path":
            session["paths"].append((words[1], words[2], float(words[3]), words[4], words[5]))
        elif words[0] == "spare" and len(words) == 2:
            session["spares"].add(words[1])
        elif words[0] == "reset_pin" and len(words) == 3:
            session["reset_pins"][words[1]] = words[2]
        elif words[0] == "reset_from" and len(words) == 2:
            session["reset_from"].append(words[1])
        elif words[0] == "removal" and len(words) == 3:
            session["removal"][words[1]] = float(words[2])
        elif words[0] != "done":
            raise ValueError(f"{name}: unparsed line: {line}")
    for where, count in sorted(session["unannotated"].items()):
        faults.append(f"{count} loaded drivers without parasitics in {where}")
    mismatches = len(re.findall(r"STA-(?:1647|1654)\]", log_text))
    if mismatches:
        faults.append(f"{mismatches} nodes of the parasitics that the netlist lacks")
    for message in re.findall(r"^.*(?:\[ERROR|\[WARNING STA-\d+\].*not found).*$", log_text, re.M):
        faults.append(message.strip())
    if session["spares"]:
        constraints = without_spares(constraints, session["spares"])
    if constraints.strip():
        faults.append("check_setup: " + " / ".join(line.strip() for line in constraints.splitlines()[:3] if line.strip()))
    missing = [check for check in checks if check not in session["slack"] or check not in session["scope"]]
    if missing:
        faults.append(f"no slack for {', '.join(missing)}")
    return session


def removal_figure(session):
    """the worst removal check on the reset that reaches the partitions, inside them and at the top"""
    partitions = session.get("partitions", [])
    ends = session["removal"]
    faults = []
    reached = {scope(pin, partitions) for pin in session["reset_pins"]}
    for partition in partitions:
        if partition not in reached:
            faults.append(f"no pin behind {partition}/{RESET_PORT}")
    if not ends:
        if session["reset_pins"] and set(session["reset_pins"].values()) == {"1"}:
            # a reset held released by the mode's constraints has no removal check to time
            return {"held": True}, faults
        return None, faults + [f"no removal endpoint on the reset that reaches {RESET_PORT}"]
    endpoint = min(ends, key=ends.get)
    figure = {"slack": ends[endpoint], "endpoint": endpoint, "count": len(ends), "where": {}}
    places = {pin: scope(pin, partitions) for pin in ends}
    for where in ("partitions", "top"):
        pins = [pin for pin, place in places.items() if (place == "top") == (where == "top")]
        if pins:
            worst = min(pins, key=ends.get)
            figure["where"][where] = (ends[worst], worst, len(pins))
    inside = set(places.values())
    for partition in partitions:
        if partition not in inside:
            faults.append(f"no removal endpoint inside {partition}")
    if figure["slack"] < 0:
        faults.append(f"removal slack {figure['slack']:.3f} ns at {endpoint}")
    return figure, faults


def report(sessions, expected, trial, header):
    print("flat timing of nolana_ulrx with the netlists and parasitics of both levels")
    for line in header:
        print(line)
    if trial:
        print("TRIAL: the top's database is not the routed one and its parasitics are estimates, "
              "so these figures are a trial and never a pass")
    print()
    print(f"| {'corner':6} | {'mode':5} | {'check':5} | {'WNS ns':>8} | {'TNS ns':>11} | {'misses':>7} |")
    print(f"|{'-' * 8}|{'-' * 7}|{'-' * 7}|{'-' * 10}|{'-' * 13}|{'-' * 9}|")
    for session in sessions:
        corner, mode = session["name"].split("_")
        for check, (worst, total) in session["slack"].items():
            print(f"| {corner:6} | {mode:5} | {check:5} | {worst:8.3f} | {total:11.3f} | "
                  f"{session['misses'][check]:7d} |")

    # the same worst slack by where the path starts and ends
    print()
    print(f"| {'corner':6} | {'mode':5} | {'check':5} | {'top ns':>8} | {'partitions ns':>13} | {'across ns':>9} |")
    print(f"|{'-' * 8}|{'-' * 7}|{'-' * 7}|{'-' * 10}|{'-' * 15}|{'-' * 11}|")
    for session in sessions:
        corner, mode = session["name"].split("_")
        for check, places in session["scope"].items():
            inside = [slack for where, slack in places.items() if where not in ("top", "across")]
            cells = [f"{places[where]:.3f}" if where in places else "none" for where in ("top", "across")]
            partitions = f"{min(inside):.3f}" if inside else "none"
            print(f"| {corner:6} | {mode:5} | {check:5} | {cells[0]:>8} | {partitions:>13} | {cells[1]:>9} |")

    # removal on the reset into the partitions and the top
    faults = []
    print()
    print(f"removal on the reset that reaches the partitions' {RESET_PORT}")
    print(f"| {'corner':6} | {'mode':5} | {'where':10} | {'removal ns':>10} | {'endpoints':>9} | worst endpoint")
    print(f"|{'-' * 8}|{'-' * 7}|{'-' * 12}|{'-' * 12}|{'-' * 11}|{'-' * 16}")
    held = []
    for session in sessions:
        corner, mode = session["name"].split("_")
        figure, removal_faults = removal_figure(session)
        faults.extend(f"{session['name']}: {fault}" for fault in removal_faults)
        if figure is None or figure.get("held"):
            if figure:
                held.append(session["name"])
            text = "held" if figure else "none"
            print(f"| {corner:6} | {mode:5} | {'all':10} | {text:>10} | {0:9d} |")
            continue
        print(f"| {corner:6} | {mode:5} | {'all':10} | {figure['slack']:10.3f} | {figure['count']:9d} | {figure['endpoint']}")
        for where in ("partitions", "top"):
            if where in figure["where"]:
                slack, pin, count = figure["where"][where]
                print(f"| {corner:6} | {mode:5} | {where:10} | {slack:10.3f} | {count:9d} | {pin}")
    if held:
        print(f"held: {RESET_PORT} is a constant 1 inside every partition in {', '.join(held)}, "
              f"so there is no removal check to time")
    starts = sorted({start for session in sessions for start in session["reset_from"]})
    print(f"removal paths start at {', '.join(starts) or 'nothing'}")

    for session in sessions:
        partitions = session.get("partitions", [])
        print()
        spares = f", {len(session['spares'])} spare flops with their clock tied low" if session["spares"] else ""
        print(f"{session['name']}: partitions {' '.join(partitions)}, "
              f"{session.get('unloaded', 0)} unloaded drivers without parasitics{spares}")
        for check in session["slack"]:
            for kind, title in (("worst", "worst"), ("boundary", "worst across a partition boundary")):
                paths = sorted((path for path in session["paths"] if path[0] == check and path[1] == kind),
                               key=lambda path: path[2])
                print(f"  {check}, {title}:")
                for _, _, slack, start, end in paths[:SHOWN_PATHS]:
                    print(f"    {slack:8.3f}  {start} ({scope(start, partitions)}) -> {end} ({scope(end, partitions)})")
            if check == "hold" and session["misses"]["hold"]:
                misses = sorted((path for path in session["paths"] if path[:2] == ("hold", "miss")),
                                key=lambda path: path[2])
                print(f"  hold misses, {min(len(misses), SHOWN_HOLD_MISSES)} of {session['misses']['hold']}:")
                for _, _, slack, start, end in misses[:SHOWN_HOLD_MISSES]:
                    print(f"    {slack:8.3f}  {start} -> {end}")
            worst, _ = session["slack"][check]
            if worst < 0:
                faults.append(f"{session['name']} {check}: WNS {worst:.3f} ns")
        if len(partitions) != expected:
            faults.append(f"{session['name']}: {len(partitions)} partitions, not {expected}")
        faults.extend(f"{session['name']}: {fault}" for fault in session["faults"])
    print()
    for fault in faults:
        print(f"fault: {fault}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the layout tool")
    parser.add_argument("--carrier-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--rules", required=True, help="extraction rules")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--constraints", default="constraints/nolana_ulrx", help="folder of the top's mode SDC")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--trial", action="store_true", help="an earlier top database with estimated parasitics")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    scale = ", ".join(f"{corner} {factor}" for corner, factor in CAPACITANCE_SCALE.items())

    try:
        header = [f"carrier_rx: {args.carrier_db}, {prepare(args, args.work, 'carrier_rx', args.carrier_db, args.rules)}",
                  f"nolana_ulrx: {args.top_db}, {prepare(args, args.work, 'nolana_ulrx', args.top_db, 'estimate' if args.trial else args.rules)}",
                  f"capacitance of both levels scaled by corner: {scale}"]
        if args.self_test:
            return self_test(args)
        sessions = [run_session(args, args.work, corner, mode, checks) for corner, mode, checks in SESSIONS]
    except (OSError, ValueError) as error:
        print(f"FAIL: flat timing: {error}")
        return 1

    faults = report(sessions, args.partitions, args.trial, header)
    if args.trial:
        print("flat timing: TRIAL, not a pass")
        return 1
    print(f"flat timing: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def self_test(args):
    """the slow functional session with one partition copy's parasitics left out, and with the removal checks
    of the reset into the partitions waived, must fail on both"""
    good = run_session(args, args.work, "slow", "func", ["setup"])
    good_removal, good_faults = removal_figure(good)
    if not good_removal or good_removal.get("held") or good_faults:
        print(f"FAIL: self-test: no removal row on the good layout: {'; '.join(good_faults) or 'held'}")
        return 1
    bad_work = os.path.join(args.work, "self_test")
    os.makedirs(bad_work, exist_ok=True)
    for name in os.listdir(args.work):
        if re.fullmatch(r"(carrier_rx|nolana_ulrx)(_slow\.spef|\.v)", name):
            target = os.path.join(bad_work, name)
            if not os.path.exists(target):
                os.symlink(os.path.abspath(os.path.join(args.work, name)), target)

    # a hold waiver on the reset synchronizer's output takes its removal checks with it
    with open(os.path.join(args.constraints, "func.sdc")) as handle:
        waived = handle.read()
    waived += f"set_false_path -hold -from [get_pins {{{' '.join(good['reset_from'])}}}]\n"
    waived_path = os.path.join(bad_work, "removal_waived.sdc")
    with open(waived_path, "w") as handle:
        handle.write(waived)

    left_out = good["partitions"][-1] if good.get("partitions") else ""
    bad = run_session(args, bad_work, "slow", "func", ["setup"], skip=left_out, constraints=waived_path)
    status = 0
    found = [fault for fault in bad["faults"] if fault.endswith(f"parasitics in {left_out}")]
    if not left_out or good["unannotated"].get(left_out) or not found:
        print(f"FAIL: self-test: parasitics left out of {left_out or 'a partition'} were not found")
        status = 1
    else:
        print(f"self-test, parasitics left out: {found[0]}, and none there with every copy read, so the check fails")
    bad_removal, bad_faults = removal_figure(bad)
    missing = [fault for fault in bad_faults if fault.startswith("no removal endpoint")]
    if bad_removal or not missing:
        print(f"FAIL: self-test: the removal row survived a waiver of {', '.join(good['reset_from'])}")
        status = 1
    else:
        print(f"self-test, removal waived: {missing[0]}, against {good_removal['count']} removal endpoints "
              f"(worst {good_removal['slack']:.3f} ns) without the waiver, so the check fails")
    print(f"flat timing self-test: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
