#!/bin/sh
# usage: handoff_run.sh LOG_DIR STEP OUTPUT.. -- COMMAND..
# runs COMMAND into LOG_DIR/STEP.log and records in LOG_DIR/STEP.cmd what it wrote, with the run
# (HANDOFF_RUN) and the commit; fails on a non-zero exit, an error line in the log or a missing output
set -e
log_dir=$1
step=$2
shift 2
outputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  outputs="$outputs $1"
  shift
done
[ "$1" = "--" ] || { echo "handoff_run.sh: no command given" >&2; exit 2; }
shift

mkdir -p "$log_dir"
log="$log_dir/$step.log"
record="$log_dir/$step.cmd"
rm -f "$record" $outputs

commit=$(git rev-parse --short=12 HEAD)
if [ -n "$(git status --porcelain --untracked-files=normal)" ]; then
  commit="$commit-dirty"
fi

status=0
"$@" > "$log" 2>&1 || status=$?
if [ $status -ne 0 ] || grep -qE '^(\[ERROR|Error)' "$log"; then
  tail -5 "$log" >&2
  echo "FAIL: $step (exit $status), log in $log" >&2
  exit 1
fi
for output in $outputs; do
  if [ ! -s "$output" ]; then
    echo "FAIL: $step wrote no $output" >&2
    exit 1
  fi
done

{
  echo "run ${HANDOFF_RUN:?HANDOFF_RUN is not set}"
  echo "commit $commit"
  for output in $outputs; do
    echo "output $output"
  done
  echo "command $*"
} > "$record"
