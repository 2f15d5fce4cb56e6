import argparse
import csv
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_area  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_classes.tcl")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SESSIONS = [(corner, mode) for mode in MODES for corner in CORNERS]
PARTITION = "carrier_rx"
RESET_PORT = "core_rst_n"

# the sign-off command's worst hold slack and ours must agree to this much
AGREEMENT_NS = 0.005

# a slack from a group run and the same endpoint's own worst slack are the same path when this close
SAME_SLACK_NS = 1e-6


class Fault(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise Fault(f"no {what} {path}")
    return path


# constraints

def sdc_commands(path):
    with open(need(path, "constraints")) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def targets(words, option):
    """the text after an option: a bracketed query, a braced list or a variable"""
    if option not in words:
        return None
    match = re.match(r"(\[[^\]]*\]|\{[^}]*\}|\$\w+|\S+)", words[words.index(option) + len(option):].strip())
    return match.group(1) if match else None


def clock_names(target):
    match = re.fullmatch(r"\[get_clocks \{?([\w ]+)\}?\]", target or "")
    return match.group(1).split() if match else None


def read_constraints(path):
    clocks = {}
    exceptions = []
    variables = {}
    for line in sdc_commands(path):
        command = line.split()[0]
        if command == "set" and len(line.split()) > 2:
            variables[line.split()[1]] = line.split(None, 2)[2]
        elif command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports (\w+)\]", line)
            if not match:
                raise Fault(f"{path}: unparsed clock: {line}")
            clocks[match.group(1)] = (float(match.group(2)), match.group(3))
        elif command in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups"):
            if command in ("set_min_delay", "set_multicycle_path", "set_clock_groups"):
                raise Fault(f"{path}: {command} is not read by this check: {line}")
            named = sorted(set(re.findall(r"\$(\w+)", line)))
            entry = {"command": command, "line": line, "from": targets(line, "-from"), "to": targets(line, "-to"),
                     "variables": [(name, variables.get(name, "unset")) for name in named],
                     "hold": "-hold" in line.split(), "setup": "-setup" in line.split(),
                     "ignore_latency": "-ignore_clock_latency" in line.split()}
            if "-through" in line.split() or (entry["from"] is None and entry["to"] is None):
                raise Fault(f"{path}: unparsed exception: {line}")
            if command == "set_max_delay":
                match = re.match(r"set_max_delay ([\d.]+) ", line)
                if not match:
                    raise Fault(f"{path}: unparsed bound: {line}")
                entry["bound"] = float(match.group(1))
            exceptions.append(entry)
    if not clocks:
        raise Fault(f"{path}: no clocks")
    return clocks, exceptions


def clock_relations(func_clocks, exceptions):
    """the synchronous 2:1 pair, and the clock pairs whose hold a false path removes"""
    unrelated = set()
    for entry in exceptions:
        if entry["command"] == "set_false_path":
            launch, capture = clock_names(entry["from"]), clock_names(entry["to"])
            if launch and capture:
                unrelated.update((a, b) for a in launch for b in capture)
    pair = None
    names = sorted(func_clocks, key=lambda name: func_clocks[name][0])
    for fast in names:
        for slow in names:
            ratio = func_clocks[slow][0] / func_clocks[fast][0]
            if abs(ratio - 2.0) < 1e-6 and (fast, slow) not in unrelated and (slow, fast) not in unrelated:
                if pair:
                    raise Fault(f"two 2:1 clock pairs: {pair} and {(fast, slow)}")
                pair = (fast, slow)
    crossings = []
    for entry in exceptions:
        launch, capture = clock_names(entry["from"]), clock_names(entry["to"])
        if entry["command"] == "set_false_path" and entry["hold"] and launch and capture:
            bounds = [other for other in exceptions if other["command"] == "set_max_delay"
                      and clock_names(other["from"]) == launch and clock_names(other["to"]) == capture]
            if len(bounds) != 1:
                raise Fault(f"no single max-delay bound for the crossing {entry['line']}")
            for a in launch:
                for b in capture:
                    crossings.append((a, b, bounds[0]))
    return pair, crossings


# timing sessions

def run_session(args, level, corner, mode, work, variables, tag=""):
    name = f"{level['name']}_{corner}_{mode}{tag}"
    out = os.path.join(work, f"{name}.txt")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, HOLD_OUT=out, HOLD_THREADS="1", HOLD_DB=level["db"],
               HOLD_LIBS=level["libs"][corner], HOLD_SPEF=level["spef"][corner],
               HOLD_SDC=level["sdc"][mode], HOLD_MODE=mode, HOLD_PARTITION=PARTITION,
               HOLD_CLOCKS=" ".join(f"{clock}:{port}" for clock, (_, port) in level["clocks"].items()),
               HOLD_CROSSINGS=" ".join(f"{a}:{b}" for a, b, _ in level["crossings"]) if mode == "func" else "",
               HOLD_PARTITION_PORTS=level.get("partition_ports", ""), HOLD_SKIP_GROUPS="", HOLD_RESET=RESET_PORT,
               HOLD_STRUCTURE="1" if (corner, mode) == SESSIONS[0] else "0")
    env.update(variables)
    log_path = os.path.join(work, f"{name}.log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run([args.timer, "-exit", SCRIPT], env=env, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path) as handle:
        log_text = handle.read()
    text = open(out).read() if os.path.exists(out) else ""
    if result.returncode != 0 or not text.endswith("done\n"):
        tail = " / ".join(line for line in log_text.strip().splitlines()[-3:])
        raise Fault(f"{name}: the timer stopped (exit {result.returncode}): {tail}; log in {log_path}")
    session = parse(name, text, log_text)
    session.update(corner=corner, mode=mode, seconds=seconds)
    return session


def parse(name, text, log_text):
    session = {"name": name, "faults": [], "ends": {}, "froms": {}, "groups": {}, "sinks": {}, "clocks": {},
               "hold_cells": {}, "ports": {}, "crossings": [], "unannotated": 0, "spares": [],
               "removal": {}, "reset_pins": {}, "reset_from": []}
    faults = session["faults"]
    for line in text.splitlines():
        words = line.split()
        key = words[0] if words else ""
        if key == "linked":
            session["design"] = words[1]
            if int(words[2]) == 0:
                faults.append("no cells linked")
        elif key == "unannotated":
            session["unannotated"] += 1
        elif key == "unloaded":
            session["unloaded"] = int(words[1])
        elif key == "sdc_error":
            faults.append(f"constraints: {line[10:]}")
        elif key == "clock":
            session["clocks"][words[1]] = float(words[2])
        elif key == "worst":
            session["worst"] = float(words[1])
        elif key == "sink" and len(words) == 6:
            session["sinks"].setdefault(words[1], []).append((words[2], words[3], words[4], words[5]))
        elif key == "stray":
            faults.append(f"the clock of {words[2]} reaches {words[1]}, which is neither a tree cell nor a clock pin")
        elif key == "spare" and len(words) == 2:
            session["spares"].append(words[1])
        elif key == "unreached":
            faults.append(f"register clock pin {words[1]} is on no functional clock tree")
        elif key == "clock_mismatch":
            faults.append(f"{words[1]} is on the tree of {words[2]} but carries {words[3]}")
        elif key == "group":
            session["groups"][words[1]] = int(words[2])
        elif key == "end" and len(words) == 8:
            session["ends"][words[1]] = {"slack": float(words[2]), "kind": words[3], "domain": words[4],
                                         "gating": words[5], "master": words[6], "pin": words[7]}
        elif key == "from" and len(words) == 4:
            slack = float(words[3])
            group_key = (words[1], words[2])
            session["froms"][group_key] = min(slack, session["froms"].get(group_key, slack))
        elif key == "crossing" and len(words) == 6:
            session["crossings"].append((words[1], words[2], int(words[3]), words[4], int(words[5])))
        elif key == "holdcell" and len(words) == 5:
            session["hold_cells"][words[1]] = {"master": words[2], "area": float(words[3]), "kind": words[4]}
        elif key in ("holdend", "holdstart") and len(words) >= 2 and words[1] in session["hold_cells"]:
            session["hold_cells"][words[1]][key[4:]] = words[2:]
        elif key == "port" and len(words) == 4:
            session["ports"][words[1]] = (words[2], words[3])
        elif key == "reset_pin" and len(words) == 3:
            session["reset_pins"][words[1]] = words[2]
        elif key == "reset_from" and len(words) == 2:
            session["reset_from"].append(words[1])
        elif key == "removal" and len(words) == 4:
            session["removal"][words[1]] = (float(words[2]), words[3])
        elif key != "done":
            raise Fault(f"{name}: unparsed line: {line[:120]}")
    if session["unannotated"]:
        faults.append(f"{session['unannotated']} loaded drivers without parasitics")
    mismatches = len(re.findall(r"STA-(?:1647|1654)\]", log_text))
    if mismatches:
        faults.append(f"{mismatches} nodes of the parasitics that the netlist lacks")
    for message in re.findall(r"^.*(?:\[ERROR|\[WARNING STA-\d+\].*not found).*$", log_text, re.M):
        faults.append(message.strip())
    if "worst" not in session or not session["ends"]:
        faults.append("no hold-timed endpoint")
    return session


# classes

def class_order(level, structure):
    srams = {entry[3] for entries in structure["sinks"].values() for entry in entries if entry[3].startswith("RM_")}
    order = [f"sram:{master}" for master in sorted(srams)]
    if level["partitions"]:
        order.append("shift_partitions")
    order += ["shift_level", "ports"]
    if level["pair"]:
        fast, slow = level["pair"]
        order += [f"{fast}>{slow}", f"{slow}>{fast}"]
    if len(level["clocks"]) > (2 if level["pair"] else 1):
        order.append("unrelated")
    order += ["gated_free", "remainder"]
    return order


def path_class(level, group, end):
    kind = end["kind"]
    if kind.startswith("sram:"):
        return kind
    if kind == "pscan":
        return "shift_partitions"
    if kind == "scan":
        return "shift_level"
    if group == "port" or kind == "out":
        return "ports"
    _, launch, launch_gating = group.split(":")
    capture, capture_gating = end["domain"], end["gating"]
    if "none" in (launch, capture) or "-" in (launch_gating, capture_gating):
        return None
    if launch != capture:
        return f"{launch}>{capture}" if set(level["pair"] or ()) == {launch, capture} else "unrelated"
    if launch_gating != capture_gating or "mixed" in (launch_gating, capture_gating):
        return "gated_free"
    return "remainder"


def classify(level, session):
    faults = session["faults"]
    best = {}
    session["class_slack"] = {}
    session["class_ends"] = {}
    for (group, pin), slack in session["froms"].items():
        end = session["ends"].get(pin)
        if end is None:
            faults.append(f"{pin} has a hold path from {group} but is no endpoint of the whole run")
            continue
        name = path_class(level, group, end)
        if name is None:
            faults.append(f"the path from {group} to {pin} ({end['kind']} {end['domain']} {end['gating']}) falls into no class")
            continue
        if name not in level["order"]:
            faults.append(f"the path from {group} to {pin} falls into {name}, which this level does not have")
            continue
        session["class_slack"][name] = min(slack, session["class_slack"].get(name, slack))
        session["class_ends"].setdefault(name, set()).add(pin)
        best[pin] = min(slack, best.get(pin, slack))
    for pin, end in session["ends"].items():
        if pin not in best:
            faults.append(f"endpoint {pin} falls into no class")
        elif abs(best[pin] - end["slack"]) > SAME_SLACK_NS:
            faults.append(f"endpoint {pin}: worst {end['slack']:.6f} ns, but its classes give {best[pin]:.6f} ns")
    worst_end = min(end["slack"] for end in session["ends"].values())
    if abs(worst_end - session["worst"]) > SAME_SLACK_NS:
        faults.append(f"worst endpoint {worst_end:.6f} ns against the timer's worst {session['worst']:.6f} ns")
    if session["class_slack"] and abs(min(session["class_slack"].values()) - session["worst"]) > SAME_SLACK_NS:
        faults.append("the classes' worst slack is not the level's")


def home_classes(level, sessions):
    """each endpoint once, in the first of its classes in the table's order"""
    rank = {name: index for index, name in enumerate(level["order"])}
    homes = {}
    for session in sessions:
        for name, pins in session["class_ends"].items():
            for pin in pins:
                if pin not in homes or rank[name] < rank[homes[pin]]:
                    homes[pin] = name
    return homes


def hold_cell_classes(level, structure, homes, faults):
    rank = {name: index for index, name in enumerate(level["order"])}
    cells = {}
    for cell, entry in structure["hold_cells"].items():
        if "end" not in entry or "start" not in entry:
            faults.append(f"hold cell {cell}: no fanout or fanin written")
            continue
        classes = sorted({homes[pin] for pin in entry["end"] if pin in homes}, key=rank.get)
        untimed = False
        if not classes:
            # a cell whose every endpoint lacks a hold check in both modes (the scan_en tree, whose
            # endpoints are constant in both) goes to the class of its startpoints, which must be ports
            ports = [start for start in entry["start"] if "/" not in start]
            if entry["start"] and len(ports) == len(entry["start"]):
                classes = ["ports"]
                untimed = True
            else:
                faults.append(f"hold cell {cell} leads to no hold-timed endpoint "
                              f"({' '.join(entry['end'][:3])}) and starts at {' '.join(entry['start'][:3])}")
                continue
        cells[cell] = dict(entry, home=classes[0], classes=classes, untimed=untimed)
    return cells


# removal on the core reset

def removal_figures(level, sessions):
    """the worst removal check on the core reset in each session, with its endpoint and the endpoint count"""
    figures = {}
    faults = []
    for (corner, mode), session in sessions.items():
        label = f"{mode} {corner}"
        ends = session["removal"]
        if level["partitions"] and not session["reset_pins"]:
            faults.append(f"{label}: no partition pin {RESET_PORT}")
        if ends:
            pin = min(ends, key=lambda name: ends[name][0])
            slack = ends[pin][0]
            figures[(corner, mode)] = {"slack": slack, "endpoint": pin, "count": len(ends)}
            if slack < 0:
                faults.append(f"{label}: removal slack on {RESET_PORT} {slack:.3f} ns at {pin}")
            if slack < session["worst"] - SAME_SLACK_NS:
                faults.append(f"{label}: removal slack {slack:.6f} ns below the level's worst {session['worst']:.6f} ns")
        elif session["reset_pins"] and set(session["reset_pins"].values()) == {"1"}:
            # a reset held released by the mode's constraints has no removal check to time
            figures[(corner, mode)] = {"held": True, "count": 0}
        else:
            faults.append(f"{label}: no removal endpoint on {RESET_PORT}")
    return figures, faults


# the level's figures against the sign-off command's

def signoff_figures(level, corner_names):
    report = os.path.join(level["signoff"], "report.json")
    with open(need(report, "sign-off report")) as handle:
        figures = json.load(handle).get("figures", {})
    found = {}
    for corner, mode in SESSIONS:
        key = f"hold_slack_{mode}_{corner_names[corner]}_ns"
        if key not in figures:
            raise Fault(f"{report}: no figure {key}")
        path = os.path.join(level["signoff"], "timing", mode, corner_names[corner], "hold.rpt")
        with open(need(path, "hold report")) as handle:
            slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", handle.read(), re.M)]
        if not slacks:
            raise Fault(f"{path}: no slack line")
        found[(corner, mode)] = (float(figures[key]), min(slacks))
    return found


def flat_figures(flat):
    found = {}
    for corner, mode in SESSIONS:
        path = need(os.path.join(flat, f"{corner}_{mode}.txt"), "flat timing result")
        scopes = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["scope", "hold"] and len(words) == 4:
                    scopes[words[2]] = float(words[3])
        if "across" not in scopes or "top" not in scopes:
            raise Fault(f"{path}: no hold figures by scope")
        found[(corner, mode)] = scopes
    return found


# report

TITLES = {"shift_partitions": "shift into and between partition instances", "shift_level": "shift inside the level",
          "ports": "port paths", "unrelated": "between unrelated clock trees", "gated_free": "gated and free-running sinks",
          "remainder": "remainder"}


def title(name):
    if name.startswith("sram:"):
        return f"SRAM inputs, {name[5:]}"
    if ">" in name:
        return "{} to {}".format(*name.split(">"))
    return TITLES[name]


def slack_text(value):
    return "none" if value is None else f"{value:.3f}"


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def removal_text(figure):
    if figure is None:
        return "none"
    return "held" if figure.get("held") else f"{figure['slack']:.3f}"


def level_report(level, sessions, homes, cells, reference, signoff, flat, corner_names, removal):
    header = ["class", "func slow ns", "func fast ns", "shift slow ns", "shift fast ns", "endpoints",
              "hold cells", "hold cell area um2"]
    rows = []
    csv_rows = []
    for name in level["order"]:
        slacks = [sessions[(corner, mode)]["class_slack"].get(name) for mode in MODES for corner in CORNERS]
        ends = sum(1 for home in homes.values() if home == name)
        members = [cell for cell in cells.values() if cell["home"] == name]
        area = sum(cell["area"] for cell in members)
        rows.append([title(name)] + [slack_text(value) for value in slacks] + [ends, len(members), f"{area:.1f}"])
        csv_rows.append([level["name"], name] + ["" if value is None else f"{value:.6f}" for value in slacks]
                        + [ends, len(members), f"{area:.4f}"])
        if name == "ports":
            figures = [removal.get((corner, mode)) for mode in MODES for corner in CORNERS]
            removal_ends = set().union(*(session["removal"] for session in sessions.values()))
            rows.append(["removal"] + [removal_text(figure) for figure in figures] + [len(removal_ends), "-", "-"])
            csv_rows.append([level["name"], "removal"]
                            + ["" if figure is None else "held" if figure.get("held") else f"{figure['slack']:.6f}"
                               for figure in figures] + [len(removal_ends), "", ""])
    worst = [sessions[(corner, mode)]["worst"] for mode in MODES for corner in CORNERS]
    area = sum(cell["area"] for cell in cells.values())
    rows.append(["level"] + [f"{value:.3f}" for value in worst] + [len(homes), len(cells), f"{area:.1f}"])
    csv_rows.append([level["name"], "level"] + [f"{value:.6f}" for value in worst] + [len(homes), len(cells), f"{area:.4f}"])

    lines = [level["name"], "-" * len(level["name"]), ""]
    lines += [f"Worst hold slack of each class's paths by mode and corner, the hold-timed endpoints counted once "
              f"each, and the hold cells with their area ({os.path.basename(level['db'])}, parasitics of "
              f"{', '.join(corner_names[corner] for corner in CORNERS)}).", ""]
    lines += table(rows, header) + [""]

    removal_rows = []
    for corner, mode in SESSIONS:
        figure = removal.get((corner, mode))
        endpoint = "" if figure is None or figure.get("held") else figure["endpoint"]
        removal_rows.append([mode, corner_names[corner], removal_text(figure), endpoint,
                             0 if figure is None else figure["count"]])
    lines += [f"Worst removal check on {RESET_PORT} by mode and corner, with its endpoint and the removal endpoints "
              f"of the session:", ""]
    lines += table(removal_rows, ["mode", "corner", "slack ns", "endpoint", "endpoints"]) + [""]

    standard, _, hold, hold_count, delay, delay_count, _ = reference
    split = sum(1 for cell in cells.values() if len(cell["classes"]) > 1)
    untimed = [cell for cell in cells.values() if cell["untimed"]]
    per_session = ", ".join(f"{mode} {corner} {len(sessions[(corner, mode)]['ends'])}" for mode in MODES for corner in CORNERS)
    notes = [f"Hold-timed endpoints by session: {per_session}; {len(homes)} distinct.",
             "A slack is the worst of the class's own paths. An endpoint reached by paths of several classes "
             "is counted once, in the first of them in the table's order, and a hold cell goes to the first "
             f"class in that order among the endpoints that it leads to ({split} cells lead to more than one).",
             f"The hold cells are the hold-buffer figure's: {hold_count} repair cells ({hold:.1f} um2) and "
             f"{delay_count} SRAM input delay cells ({delay:.1f} um2), {100 * (hold + delay) / standard:.2f}% "
             f"of {standard:.0f} um2 of standard cells."]
    if level["partitions"]:
        drivers = sorted({name for session in sessions.values() for name in session["reset_from"]})
        notes.append(f"The removal row holds the removal checks on the reset that reaches the partitions' "
                     f"{RESET_PORT}, from {', '.join(drivers) or 'no driver'} to the level's own reset pins and to "
                     f"the partitions' {RESET_PORT} pins, whose hold check in the partition's view stands for the "
                     f"removal checks inside.")
    else:
        notes.append(f"The removal row holds the removal checks whose path starts at the port {RESET_PORT}.")
    notes.append("Its endpoints are counted in their classes as well, so the row adds nothing to the level's "
                 "count. It fails below 0 ns and where a session has no removal endpoint.")
    if any(figure.get("held") for figure in removal.values()):
        notes.append(f"Held: every partition pin {RESET_PORT} is a constant 1 in that mode's constraints, so "
                     f"there is no removal check to time.")
    if untimed:
        pins = sorted({pin.split("/")[-1] for cell in untimed for pin in cell["end"]})
        starts = sorted({start for cell in untimed for start in cell["start"]})
        notes.append(f"{len(untimed)} of the cells ({sum(cell['area'] for cell in untimed):.1f} um2) lead only to "
                     f"{', '.join(pins)} pins from {', '.join(starts)}, which have no hold check in either mode "
                     f"because both modes hold {', '.join(starts)} constant. They are counted with the ports, "
                     f"where their paths start.")
    spares = sessions[SESSIONS[0]]["spares"]
    if spares:
        notes.append(f"{len(spares)} spare flops have their clock tied low, so they stand on no clock tree and "
                     f"have no hold path.")
    if level["pair"]:
        notes.append(f"{level['pair'][0]} and {level['pair'][1]} are related as 2:1 by their periods, with no "
                     f"clock group or false path between them, so their crossing is timed.")
    for launch, capture, bound in level["crossings"]:
        paths = ""
        for entry in sessions[("slow", "func")]["crossings"]:
            if entry[:2] == (launch, capture):
                worst = "none" if entry[3] == "none" else f"{float(entry[3]):.3f} ns"
                paths = f", {entry[2]} endpoints, worst slack against the bound {worst} at the slow corner"
        notes.append(f"{launch} to {capture}: no hold check (set_false_path -hold), bounded by set_max_delay "
                     f"{bound['bound']:.3f} ns{' -ignore_clock_latency' if bound['ignore_latency'] else ''}{paths}.")
    for mode in MODES:
        for entry in level["exceptions"][mode]:
            if clock_names(entry["from"]) and clock_names(entry["to"]):
                continue
            where = "".join(f", where ${name} is ``{value}``" for name, value in entry["variables"])
            notes.append(f"{mode}: ``{entry['line']}``{where}.")
    if flat:
        def inside(scopes):
            return min(slack for where, slack in scopes.items() if where not in ("top", "across"))
        text = ", ".join(f"{mode} {corner} {flat[(corner, mode)]['across']:.3f} ns across "
                         f"({inside(flat[(corner, mode)]):.3f} ns inside the partitions)" for mode in MODES for corner in CORNERS)
        notes.append(f"The flat timing check times the partitions' own netlists in place of their views and reports "
                     f"hold by where a path starts and ends, not by class. Its worst hold slack on paths that cross "
                     f"a partition's edge is {text}.")
    comparison = [["mode", "corner", "here ns", "report.json ns", "hold.rpt ns"]]
    for corner, mode in SESSIONS:
        figure, reported = signoff[(corner, mode)]
        comparison.append([mode, corner_names[corner], f"{sessions[(corner, mode)]['worst']:.6f}", f"{figure:.6f}", f"{reported:.4f}"])
    lines += [f"- {note}" for note in notes] + [""]
    lines += ["Worst hold slack against the sign-off command's run:", ""]
    lines += table(comparison[1:], comparison[0]) + [""]
    return lines, csv_rows


def check_level(level, args, flat, work):
    corner_names = {}
    for corner in CORNERS:
        found = sorted(glob.glob(os.path.join(level["signoff"], "parasitics", f"{corner}_*.spef")))
        if len(found) != 1:
            raise Fault(f"{level['name']}: {len(found)} files {corner}_*.spef in {level['signoff']}/parasitics, where one is needed")
        corner_names[corner] = os.path.basename(found[0])[:-5]
        level["spef"][corner] = found[0]
    for path in [level["db"], level["def"]] + [lib for libs in level["libs"].values() for lib in libs.split()]:
        need(path, "input")
    signoff = signoff_figures(level, corner_names)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(corner, mode): pool.submit(run_session, args, level, corner, mode, work, {})
                   for corner, mode in SESSIONS}
        sessions = {key: future.result() for key, future in futures.items()}
    structure = sessions[SESSIONS[0]]
    level["order"] = class_order(level, structure)

    faults = []
    for key, session in sessions.items():
        if session.get("design") != level["name"]:
            session["faults"].append(f"the layout is of {session.get('design')}")
        expected = set(level["mode_clocks"][key[1]])
        if set(session["clocks"]) != expected:
            session["faults"].append(f"clocks {sorted(session['clocks'])}, the constraints create {sorted(expected)}")
        classify(level, session)
        if key[1] == "func":
            for launch, capture, count, _, hold in session["crossings"]:
                if hold:
                    session["faults"].append(f"{hold} endpoints keep a hold check from {launch} to {capture}")
        faults += [f"{session['name']}: {fault}" for fault in session["faults"]]
    if level["pair"]:
        fast, slow = level["pair"]
        for name in (f"{fast}>{slow}", f"{slow}>{fast}"):
            if sessions[("fast", "func")]["class_slack"].get(name) is None:
                faults.append(f"no timed hold path from {name.replace('>', ' to ')} in func")

    homes = home_classes(level, sessions.values())
    cells = hold_cell_classes(level, structure, homes, faults)
    reference = hold_area.measure(level["def"], hold_area.cell_sizes(args.lef))
    _, _, hold, hold_count, delay, delay_count, _ = reference
    area = sum(cell["area"] for cell in structure["hold_cells"].values())
    if len(structure["hold_cells"]) != hold_count + delay_count or abs(area - hold - delay) > 0.01:
        faults.append(f"{len(structure['hold_cells'])} hold cells of {area:.2f} um2 in the layout, against "
                      f"{hold_count + delay_count} of {hold + delay:.2f} um2 in the hold-buffer figure")
    if len(cells) == len(structure["hold_cells"]):
        classified = sum(cell["area"] for cell in cells.values())
        if abs(classified - hold - delay) > 0.01:
            faults.append(f"the classes' hold cells add up to {classified:.2f} um2, not {hold + delay:.2f} um2")
    counted = len(homes)
    every = set().union(*(session["ends"] for session in sessions.values()))
    if counted != len(every):
        faults.append(f"{counted} endpoints in classes, {len(every)} hold-timed")
    for key, (figure, reported) in signoff.items():
        worst = sessions[key]["worst"]
        if abs(worst - figure) > AGREEMENT_NS or abs(worst - reported) > AGREEMENT_NS:
            faults.append(f"{key[1]} {key[0]}: worst hold {worst:.4f} ns, the sign-off command {figure:.4f} ns "
                          f"(report {reported:.4f} ns)")
    removal, removal_faults = removal_figures(level, sessions)
    faults += removal_faults

    lines, csv_rows = level_report(level, sessions, homes, cells, reference, signoff,
                                   flat if level["partitions"] else None, corner_names, removal)
    seconds = ", ".join(f"{session['name']} {session['seconds']:.0f} s" for session in sessions.values())
    return lines, csv_rows, faults, structure, seconds


def build_levels(args):
    levels = []
    for name, db, definition, slow, fast, partitions in (
            (PARTITION, args.carrier_db, args.carrier_def, args.carrier_slow_libs, args.carrier_fast_libs, False),
            ("nolana_ulrx", args.top_db, args.top_def, args.top_slow_libs, args.top_fast_libs, True)):
        sdc = {mode: os.path.join(args.constraints, name, f"{mode}.sdc") for mode in MODES}
        mode_clocks = {}
        exceptions = {}
        for mode in MODES:
            clocks, exceptions[mode] = read_constraints(sdc[mode])
            mode_clocks[mode] = clocks
        clocks = mode_clocks["func"]
        pair, crossings = clock_relations(clocks, exceptions["func"])
        level = {"name": name, "db": db, "def": definition, "libs": {"slow": slow, "fast": fast}, "sdc": sdc,
                 "spef": {}, "signoff": os.path.join(args.signoff, name + args.suffix), "clocks": clocks, "mode_clocks": mode_clocks,
                 "exceptions": exceptions, "pair": pair, "crossings": crossings, "partitions": partitions}
        levels.append(level)
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="the timer that reads the databases")
    parser.add_argument("--carrier-db", required=True)
    parser.add_argument("--carrier-def", required=True, help="the partition's DEF, for the hold-buffer figure")
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--carrier-slow-libs", required=True)
    parser.add_argument("--carrier-fast-libs", required=True)
    parser.add_argument("--top-slow-libs", required=True)
    parser.add_argument("--top-fast-libs", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder")
    parser.add_argument("--suffix", default="", help="the outline's suffix of the sign-off runs' names, e.g. -compact")
    parser.add_argument("--flat", required=True, help="the flat timing check's output folder")
    parser.add_argument("--lef", required=True, help="the standard-cell LEF")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    try:
        if args.self_test:
            return self_test(args)
        levels = build_levels(args)
        flat = flat_figures(args.flat)
        document = ["Hold closure by class", "=====================", "",
                    "Generated by scripts/hold_classes.py from the final layouts, the sign-off command's parasitics "
                    "and the committed constraints of both modes.", ""]
        csv_rows = []
        faults = []
        for level in levels:
            if level["partitions"]:
                level["partition_ports"] = ports_file
            lines, rows, level_faults, structure, seconds = check_level(level, args, flat, args.work)
            if not level["partitions"]:
                ports_file = write_ports(structure, args.work, level_faults)
            document += lines
            csv_rows += rows
            faults += [f"{level['name']}: {fault}" for fault in level_faults]
            print(f"{level['name']}: sessions {seconds}")
    except (OSError, ValueError, Fault) as error:
        print(f"FAIL: hold classes: {error}")
        return 1

    with open(os.path.join(args.work, "hold_classes.rst"), "w") as handle:
        handle.write("\n".join(document) + "\n")
    with open(os.path.join(args.work, "hold_classes.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "class"] + [f"{mode}_{corner}_ns" for mode in MODES for corner in CORNERS]
                        + ["endpoints", "hold_cells", "hold_cell_area_um2"])
        writer.writerows(csv_rows)
    print("\n".join(document))
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    print(f"wall time {time.time() - start:.0f} s")
    print(f"hold classes: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def write_ports(structure, work, faults):
    """the registers behind each of the partition's ports, gated or free-running, for the top's run"""
    path = os.path.join(work, f"{PARTITION}_ports.txt")
    if not structure["ports"]:
        faults.append("no partition ports written")
    with open(path, "w") as handle:
        for name, (_, gating) in sorted(structure["ports"].items()):
            handle.write(f"{name} {gating}\n")
    return path


def self_test(args):
    """the partition's run with its fast parasitics missing must fail before timing, one session with a cut
    SPEF and the input ports' paths left out must fail on both, and the removal row must fail on constraints
    that waive the reset's removal checks or put its minimum delay 1 ns early"""
    levels = build_levels(args)
    carrier = levels[0]
    bad_signoff = os.path.join(args.work, "signoff", PARTITION)
    shutil.rmtree(os.path.join(args.work, "signoff"), ignore_errors=True)
    os.makedirs(os.path.join(bad_signoff, "parasitics"))
    source = os.path.join(args.signoff, PARTITION + args.suffix)
    for entry in os.listdir(source):
        if entry != "parasitics":
            os.symlink(os.path.abspath(os.path.join(source, entry)), os.path.join(bad_signoff, entry))
    spefs = sorted(glob.glob(os.path.join(source, "parasitics", "*.spef")))
    for spef in spefs:
        if not os.path.basename(spef).startswith("fast_"):
            os.symlink(os.path.abspath(spef), os.path.join(bad_signoff, "parasitics", os.path.basename(spef)))
    carrier["signoff"] = bad_signoff
    failures = 0
    try:
        check_level(carrier, args, None, args.work)
        print("FAIL: self-test: the run went on without the fast parasitics")
        failures += 1
    except Fault as error:
        print(f"missing parasitics: {error}")

    slow = [spef for spef in spefs if os.path.basename(spef).startswith("slow_")]
    if len(slow) != 1:
        print("FAIL: self-test: no single slow SPEF to cut")
        return 1
    with open(slow[0]) as handle:
        text = handle.read()
    cut_at = text.index("*D_NET", len(text) // 2)
    cut_spef = os.path.join(args.work, "cut.spef")
    with open(cut_spef, "w") as handle:
        handle.write(text[:cut_at])

    # the core reset's removal checks: waived like the top's reset ports, and with the port's minimum
    # delay taken 1 ns early
    with open(carrier["sdc"]["func"]) as handle:
        constraints = handle.read()
    reset_cases = {"waived": constraints + f"set_false_path -hold -from [get_ports {RESET_PORT}]\n"}
    early, count = re.subn(rf"(-min )0\.0+( \[get_ports {RESET_PORT}\])", r"\g<1>-1.000\2", constraints)
    if count != 1:
        print(f"FAIL: self-test: no single minimum delay of 0 on {RESET_PORT} in {carrier['sdc']['func']}")
        return 1
    reset_cases["early"] = early
    for case, content in reset_cases.items():
        with open(os.path.join(args.work, f"removal_{case}.sdc"), "w") as handle:
            handle.write(content)

    cut_level = dict(carrier, spef={"slow": cut_spef})
    reset_level = dict(carrier, spef={"slow": slow[0]})
    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            cut = pool.submit(run_session, args, cut_level, "slow", "func", args.work, {"HOLD_SKIP_GROUPS": "port"}, "_cut")
            resets = {case: pool.submit(run_session, args, reset_level, "slow", "func", args.work,
                                        {"HOLD_SDC": os.path.join(args.work, f"removal_{case}.sdc"),
                                         "HOLD_STRUCTURE": "0"}, f"_removal_{case}")
                      for case in reset_cases}
            session = cut.result()
            reset_sessions = {case: future.result() for case, future in resets.items()}
    except Fault as error:
        print(f"FAIL: self-test: a session did not run: {error}")
        return 1

    cut_level["order"] = class_order(cut_level, session)
    classify(cut_level, session)
    found = [fault for fault in session["faults"] if "without parasitics" in fault or "falls into no class" in fault]
    kinds = {"parasitics": any("without parasitics" in fault for fault in found),
             "class": any("falls into no class" in fault for fault in found)}
    for kind, seen in kinds.items():
        if not seen:
            print(f"FAIL: self-test: the cut session found no {kind} fault")
            failures += 1
    if all(kinds.values()):
        print(f"cut session: {next(fault for fault in found if 'parasitics' in fault)}; "
              f"{sum('falls into no class' in fault for fault in found)} endpoints in no class without the port paths")

    expected = {"waived": "no removal endpoint", "early": "removal slack on"}
    for case, reset_session in reset_sessions.items():
        _, faults = removal_figures(reset_level, {("slow", "func"): reset_session})
        seen = [fault for fault in faults if expected[case] in fault]
        if seen:
            print(f"removal, {case}: fails as it should: {seen[0]} ({len(reset_session['removal'])} removal endpoints)")
        else:
            print(f"FAIL: self-test: removal, {case}: no fault '{expected[case]}' "
                  f"({len(reset_session['removal'])} removal endpoints, faults: {'; '.join(faults) or 'none'})")
            failures += 1
    if failures:
        return 1
    print("self-test: the check fails on missing and cut parasitics, on endpoints outside every class and on a "
          "removal row that is missing or below zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
