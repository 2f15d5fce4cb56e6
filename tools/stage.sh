#!/bin/sh
# usage: stage.sh KEY_FILE INPUT.. -- COMMAND..
# runs COMMAND only when the content of the inputs (or the command) differs from
# the run that wrote KEY_FILE; a missing input is an error, never a pass
set -e
key_file=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
[ "$1" = "--" ] || { echo "stage.sh: no command given" >&2; exit 2; }
shift

digest() {
  for input in $inputs; do
    if [ -d "$input" ]; then
      find "$input" -type f | LC_ALL=C sort | xargs sha256sum
    elif [ -f "$input" ]; then
      sha256sum "$input"
    else
      echo "stage.sh: missing input $input" >&2
      return 1
    fi
  done
  echo "$*"
}

# the listing first, since a pipeline's status would be that of its last command
listing=$(digest "$@") || exit 2
key=$(printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1)
name=$(basename "$key_file")
if [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi
mkdir -p "$(dirname "$key_file")"
rm -f "$key_file"
start=$(date +%s)
"$@"
echo "$key" > "$key_file"
echo "$name: done in $(( $(date +%s) - start )) s"
