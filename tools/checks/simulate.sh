#!/usr/bin/env bash
# four-state run of one bench: simulate.sh FILES.f TOP [+plusargs and options]
# netlists run with the kit's cell models and no specify blocks, from X
set -euo pipefail
files=$1
top=$2
shift 2
threads=${SIMULATE_THREADS:-4}
exec poppy sim -f "$files" --top "$top" --seed "${SIMULATE_SEED:-1}" -nospecify \
  --threads "$threads" --build-threads "$threads" "$@"
