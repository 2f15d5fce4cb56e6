import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import textwrap


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=normal"], capture_output=True, text=True,
                            check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def records(logs):
    """{step: {run, commit, outputs, command}} from the records that each step left"""
    steps = {}
    for path in sorted(glob.glob(os.path.join(logs, "*.cmd"))):
        step = os.path.basename(path)[:-4]
        entry = {"outputs": []}
        with open(path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition(" ")
                if key == "output":
                    entry["outputs"].append(os.path.normpath(value))
                elif key in ("run", "commit", "command"):
                    entry[key] = value
                else:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
        if not all(key in entry for key in ("run", "commit", "command")):
            raise ValueError(f"{path}: no run, commit or command")
        steps[step] = entry
    return steps


VIEWS = [
    "Each level has its own folder. ``LEVEL.gds`` is the final layout after the ECO, the top's with the "
    "partition's layout merged in. ``LEVEL.lef`` is the abstract with its signal and supply pins. ``LEVEL.v`` "
    "is the final netlist without fill and decap cells, and ``LEVEL_pg.v`` the netlist with supply pins and "
    "every instance, for LVS.",
    "The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs' "
    "views at -55 C). ``LEVEL_CORNER.spef`` holds the parasitics extracted with the kit's rules, with the "
    "capacitance scaled by 1.115 at the slow corner and 0.884 at the fast one. ``LEVEL_CORNER.lib`` is the "
    "timing model at that corner, written in a session of its own on those parasitics, from the flow's "
    "constraints without the port driver. The top's models take the partition's models of the same corner.",
    "``LEVEL_MODE_CORNER.sdc`` holds the constraints of the mode (``func`` or ``shift``) under which the level "
    "was signed off. The port budgets count from the mean clock arrival at the registers, which differs by "
    "corner, so each corner has its own file, with the arrival written as a number: late for a maximum delay "
    "and early for a minimum one. The files source nothing and set the clocks propagated.",
]


def paragraph(text):
    return textwrap.fill(text, width=100)


def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule])


def main():
    parser = argparse.ArgumentParser(description="manifest of the hand-off views")
    parser.add_argument("root")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--run", required=True)
    parser.add_argument("--input", action="append", default=[], help="a database or layout the views come from")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="the level's last sign-off report, to compare its GDS with")
    parser.add_argument("--check", required=True, help="the lines of the views' check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        root = os.path.normpath(args.root)
        logs = os.path.join(root, "logs")
        steps = records(logs)
        writer = {}
        for step, entry in steps.items():
            for output in entry["outputs"]:
                writer[output] = step

        # every file of the views must come from a recorded step, and every recorded output must be there
        rows = []
        hashes = {}
        for part in args.levels + ["logs"]:
            for name in sorted(os.listdir(os.path.join(root, part))):
                path = os.path.join(root, part, name)
                if part == "logs":
                    step = name.rsplit(".", 1)[0]
                    if step not in steps:
                        raise ValueError(f"{path}: no record of step {step}")
                    role = "record" if name.endswith(".cmd") else "log"
                else:
                    step = writer.get(path)
                    if step is None:
                        raise ValueError(f"{path}: no step recorded writing it")
                    role = "view"
                hashes[path] = digest(path)
                entry = steps[step]
                rows.append([os.path.relpath(path, root), role, f"{os.path.getsize(path):,}", hashes[path][:16], step,
                             entry["run"], entry["commit"]])
        for path in writer:
            if not os.path.isfile(path):
                raise ValueError(f"{path}: recorded by step {writer[path]} but missing")

        inputs = [[path, digest(path)[:16]] for path in args.input]
        signoff = []
        for item in args.signoff:
            level, report = item.split("=", 1)
            gds = os.path.join(root, level, f"{level}.gds")
            if not os.path.isfile(report):
                signoff.append(f"``{level}``: no sign-off report at {report}.")
                continue
            with open(report) as handle:
                data = json.load(handle)
            judged = [path for path, value in data.get("inputs", {}).items()
                      if path.endswith(f"{level}/eco/6_final.gds") and value == hashes.get(gds)]
            verdict = data.get("verdict", "none")
            signoff.append(f"``{level}``: the last sign-off run ({report}) gave {verdict}"
                           + (" on this GDS." if judged else ", and judged a different GDS."))
        with open(args.check) as handle:
            check_lines = handle.read().splitlines()

        run_commit = commit()
        text = ["Hand-off views", "==============", ""]
        text += [paragraph(item) + "\n" for item in VIEWS]
        text += [paragraph(f"Run: {args.run}. Manifest written at commit {run_commit}. Each file below names "
                           "the step that wrote it, and the run and commit of that step, which is older where make "
                           "kept a step whose inputs had not changed. A commit marked dirty had uncommitted "
                           "changes beside it."), "",
                 "Inputs", "------", "", table(["file", "sha256"], inputs), ""]
        if signoff:
            text += ["Sign-off", "--------", ""] + [line + "\n" for line in signoff]
        text += ["Files", "-----", "",
                 table(["file", "role", "bytes", "sha256", "step", "run", "commit"], rows), "",
                 "Steps", "-----", ""]
        for step, entry in steps.items():
            text += [f"``{step}`` (run {entry['run']}, commit {entry['commit']})::", "", "    " + entry["command"], ""]
        text += ["Check", "-----", "", "::", ""] + ["    " + line for line in check_lines] + [""]
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"wrote {args.out}: {len(rows)} files, {len(steps)} steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
