#!/usr/bin/env bash
# a bench run beside a second top that watches it; with SAIF given, the activity
# below SCOPE from FROM_PS on is written there
# activity.sh FILES.f TOP WATCHER SAIF SCOPE FROM_PS [+plusargs]
set -euo pipefail
files=$1
top=$2
watcher=$3
saif=$4
scope=$5
from=$6
shift 6
activity=()
if [ -n "$saif" ]; then
  activity=(--activity "$saif" --activity-scope "$scope" --activity-from "$from")
fi
exec poppy sim -f "$files" --top "$top" --top "$watcher" --seed "${SIMULATE_SEED:-1}" -nospecify \
  --threads 4 --build-threads 4 "${activity[@]}" "$@"
