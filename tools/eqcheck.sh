#!/bin/sh
# usage: eqcheck.sh WORK TOP NETLIST FILE_LIST STAGES LIB..
# proves a placed netlist with stitched scan equal to the rtl with scan_en held at 0;
# scan_out goes from both sides, since the rtl ties it low until stitching
set -e
work=$1 top=$2 netlist=$3 file_list=$4 stages=$5
shift 5

# the checker refuses a path through a link, and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r"\s*scan_out,", "", head)
head = re.sub(r",\s*scan_out\)", ")", head)
body = re.sub(r"^\s*output\s+\[5:0\]\s+scan_out;", " wire [5:0] scan_out;", body, count=1, flags=re.M)
if "scan_out" in head or "wire [5:0] scan_out;" not in body:
    sys.exit("eqcheck.sh: scan_out not found as expected in the netlist")
open(sys.argv[2], "w").write(head + sep + body)
PY

libs=""
for lib in "$@"; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$top" $libs --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $(grep -v '^#' "$file_list") > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

lib_list=$(printf "'%s', " "$@" | sed 's/, $//')
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
reset: {core_rst_n: 0}
reset_cycles: 2
unset_registers: chosen_after_reset
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAILED (exit $status, see $work/eqcheck.log)"
  exit 1
fi
echo "equivalence: proved"
