#!/bin/sh
# usage: eqcheck.sh WORK TOP PLACED_NETLIST SYNTH_NETLIST FILE_LIST HINTS LIB..
# proves the placed netlist equal to the rtl in two steps that chain: the
# synthesized netlist against the rtl, then the placed netlist against the
# synthesized one, register by register, with scan_en held at 0
set -e
work=$1 top=$2 placed=$3 synth=$4 file_list=$5 hints=$6
shift 6

# the checker refuses a path through a link, and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$hints" "$work/in/hints"

# scan_out is tied low in the rtl until stitching: it goes from every side,
# and with it the lockup latches (their ties stay, since repair may share a
# tie's net with other cells); a latch inside a chain only
# feeds scan inputs, which scan_en at 0 leaves unread, so its input net takes
# the place of its output
strip_scan() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r"\s*scan_out,", "", head)
head = re.sub(r",\s*scan_out\s*\)", ")", head)
body, count = re.subn(r"^\s*output\s+\[5:0\]\s+scan_out;", " wire [5:0] scan_out;", body, count=1, flags=re.M)
if count != 1 or "scan_out" in head:
    sys.exit(f"eqcheck.sh: scan_out not found as expected in {sys.argv[1]}")
latch = re.compile(r"^\s*sg13g2_dllrq_1\s+scan_lockup_[0-9_]+\s*\((.*?)\);\n", re.M | re.S)
bypass = []
for match in latch.finditer(body):
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?=,|\s*$)", match.group(1).replace("\n", " ")))
    if not pins.get("Q", "").startswith("scan_out["):
        bypass.append((pins["Q"], pins["D"]))
body = latch.sub("", body)
for q, d in bypass:
    body = body.replace("(" + q + ")", "(" + d + ")")
open(sys.argv[2], "w").write(head + sep + body)
PY
}
strip_scan "$synth" "$work/in/synth.v"
strip_scan "$placed" "$work/in/placed.v"

libs=""
for lib in "$@"; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$top" $libs --unit-per-file --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $(grep -v '^#' "$file_list") > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

lib_list=$(printf "'%s', " "$@" | sed 's/, $//')

# rtl against synthesis: registers free, since one that resets to 1 is stored
# inverted behind a clearing flop; x in the reference (reads past an array's
# end, listed in findings.txt) may take any value
cat > "$work/rtl.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: settled
golden_x: dont_care
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/hints']
threads: 4
budget_wall_s: 600
report_json: 'rtl.json'
YAML

# synthesis against layout: every register keeps its name through scan and repair
cat > "$work/layout.yaml" <<YAML
input_paths:
  - ['in/synth.v']
  - ['in/placed.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
clock: ['core_clk']
constants: {scan_en: 0}
control_rule: off
threads: 4
budget_wall_s: 300
report_json: 'layout.json'
YAML

cd "$work"
for job in rtl layout; do
  status=0
  eqcheck --config $job.yaml > $job.log 2>&1 || status=$?
  grep Verdict $job.log | sed 's/.*Verdict/Verdict/' | cut -c1-200
  if [ $status -ne 0 ]; then
    echo "equivalence ($job): FAILED (exit $status, see $work/$job.log)"
    exit 1
  fi
done
echo "equivalence: proved, rtl to synthesis to layout"
